# Routing of the rfe block

source flow/settings.tcl
source flow/report.tcl
set_thread_count $thread_count
set out_dir $build_dir/route
file mkdir $out_dir
file delete -force $out_dir/congestion.rpt $out_dir/congestion_repaired.rpt

# Read the clock tree stage in both modes at both corners
set stage_database $build_dir/cts/rfe.odb
set stage_has_clock_tree 1
source flow/read_stage.tcl

# Apply the layout tool's own settings, options of the setup repair among them
set setup_repair_options {}
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }

# Route globally
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt

# Stop on overflow
# The report is written only where some gcell edge is over capacity.
proc overflow_count {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}
set overflow [overflow_count $out_dir/congestion.rpt]
puts "Global route: $overflow gcell edges over capacity"
if {$overflow > $global_route_overflow_limit} { error "global route overflows on $overflow gcell edges" }

# Repair on the global routes
estimate_parasitics -global_routing
report_stage global_route $out_dir
global_route -start_incremental
repair_design -slew_margin $slew_margin
add_stage_bounds -mode func
repair_timing -setup {*}$setup_repair_options
remove_stage_bounds
repair_timing -hold -hold_margin $hold_margin

# Legalize the repairs and route them globally
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
set overflow [overflow_count $out_dir/congestion_repaired.rpt]
puts "Global route after repair: $overflow gcell edges over capacity"
if {$overflow > $global_route_overflow_limit} { error "global route overflows on $overflow gcell edges after repair" }
estimate_parasitics -global_routing
report_stage repaired $out_dir

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# Fill the rows before detailed routing
# Decap cells break the kit's Metal1 spacing rule, so the rows get plain fill cells only.
filler_placement $fill_cells
global_connect
check_placement

# Route in detail on the signal layers
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $out_dir/route_drc.rpt -verbose 1
puts "Detailed route: [detailed_route_num_drvs] violations"
check_antennas -report_file $out_dir/antennas.rpt

# Save before extraction, which drops the router's patches
write_db $out_dir/rfe.odb
write_def $out_dir/rfe.def

# Time the extracted wires in both modes at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/rfe.spef
read_spef $out_dir/rfe.spef
report_stage route $out_dir
