# Placement of the rfe block

source flow/settings.tcl
set_thread_count $thread_count
set out_dir $build_dir/place
file mkdir $out_dir

# Read the power grid stage
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
read_db $build_dir/pdn/rfe.odb
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Place globally, driven by timing
global_placement -timing_driven -density $placement_density

# Stitch the scan chains by location
source flow/scan.tcl
scan_stitch_chains $out_dir/scan_chains.txt

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize
detailed_placement
check_placement

# Report the placed timing
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/worst_endpoints.rpt
report_checks -path_delay max -path_group clk -fields {capacitance slew fanout} > $out_dir/worst_path_clk.rpt
report_checks -path_delay max -path_group aclk -fields {capacitance slew fanout} > $out_dir/worst_path_aclk.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $out_dir/check_setup.rpt

# List the endpoints that neither a clock nor a delay bound reaches
# check_setup also names the first stage of each reset synchronizer, which only set_max_delay bounds.
set open_ends {}
foreach line [split [read [open $out_dir/check_setup.rpt]] "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} { lappend open_ends $name }
}
set file [open $out_dir/unconstrained.rpt w]
foreach name $open_ends { puts $file $name }
close $file
puts "Unconstrained endpoints: [llength $open_ends]"
report_design_area

# Save
write_db $out_dir/rfe.odb
write_def $out_dir/rfe.def
write_verilog $out_dir/rfe_placed.v

# Write a copy without the scan outputs for the equivalence check, which compares functional mode
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog $out_dir/rfe_placed_equiv.v
