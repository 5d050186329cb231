# Scan shift constraints

# Shift clocks
# Both clock ports are driven at 25 MHz by the tester while the chains shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]

# Margins of both clocks
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode held active
# test_mode high bypasses both reset synchronizers and forces every clock gate open, which is the
# test mode of the whole block. scan_en is timed as an input.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads of every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk]

# Every port at half the shift period
set_input_delay {*}$shift_clock -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$shift_clock -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$shift_clock -max 20.0 [all_outputs]
set_output_delay {*}$shift_clock -min 0.0 [all_outputs]
