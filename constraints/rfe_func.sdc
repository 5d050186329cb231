# Functional mode constraints

# Core clock
create_clock -name clk -period 6.944 [get_ports clk]

# AXI clock
# aclk is clk divided by two outside the block, so its period is written as exactly twice the core
# period. With 13.889 the timer would look for the closest pair of edges over thousands of cycles and
# find them 1 ps apart.
create_clock -name aclk -period 13.888 [get_ports aclk]

# Margins of both clocks
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan and test inputs held inactive
# Functional mode is defined by scan_en and test_mode low, which removes the scan shift paths and
# the reset synchronizer bypass.
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the synchronized resets and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads of every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# Pixel inputs, west edge
set pixel_inputs [get_ports in_*]
set_input_delay {*}$core_clock -max 5.4 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs

# Stitched outputs, east edge
set pixel_outputs [get_ports out_*]
set_output_delay {*}$core_clock -max 3.7 $pixel_outputs
set_output_delay {*}$core_clock -min 0.0 $pixel_outputs

# AXI4-Lite and interrupt, north edge
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [concat [get_ports s_axi_* -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$axi_clock -max 7.5 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 7.5 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Scan ports, south edge
# The chains are not used in this mode, but scan_in and scan_out stay wired to the first and last
# flip-flop of each chain. They keep the 4.2 ns budget of the 120 MHz grade so that no endpoint is left
# open.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max 4.2 $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max 4.2 $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs

# Resets
# rst_n and aresetn are asserted asynchronously and reach only the first two flip-flops of their
# reset synchronizers. The bound keeps the reset wire short and the synchronizers near the north pins.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# The release is synchronized by the two-flop synchronizers, so an asynchronous reset input has no hold
# requirement against either clock.
set_false_path -hold -from [get_ports {rst_n aresetn}]
