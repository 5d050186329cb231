# ECO of the routed rfe block

source flow/settings.tcl
source flow/report.tcl
set_thread_count $thread_count
set out_dir $build_dir/eco
file mkdir $out_dir

# Read the routed design in both modes at both corners
set stage_database $build_dir/route/rfe.odb
set stage_has_clock_tree 1
source flow/read_stage.tcl

# Apply the layout tool's own settings, options of the setup repair among them
set setup_repair_options {}
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }

# Time the routed wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/rfe_start.spef

# Take the port budgets from the routed tree
# The stage read its constraints before any wire was timed, so the register that stands for the mean
# clock arrival was picked on cell delays alone, and the input figures of the stage lay 0.08 ns of
# setup and 0.04 ns of hold from the sign-off's. The parasitics are read again after the constraints,
# which set the output loads.
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_scene slow
read_spef $out_dir/rfe_start.spef
report_stage eco_start $out_dir

# Decide whether anything is to be repaired
set misses 0
foreach scene [sta::scenes] {
    if {[worst_slack -max -scene [$scene name]] < 0} { incr misses }
    if {[worst_slack -min -scene [$scene name]] < 0} { incr misses }
}
incr misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

# Count the SRAM inputs whose slew is not inside the repair margin
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"]
set slow_sram_inputs 0
foreach pin $sram_inputs {
    if {[get_property $pin slew_max] > $sram_input_max_slew} { incr slow_sram_inputs }
}
puts [format "ECO: %d SRAM inputs over %.3f ns of slew" $slow_sram_inputs $sram_input_max_slew]
incr misses $slow_sram_inputs

# Measure the balance of the two clock trees on the extracted wires
# The tree step balances aclk against clk on estimated wires, on which the long trunks of the large
# clk tree come out slower than routed. Each buffer at the aclk root that the lag makes up is taken
# out or put in here.
set balance_buffers [lsort [lmap cell [get_cells -quiet aclk_balance_*] {get_full_name $cell}]]
set step $clock_balance_step
if {[llength $balance_buffers] > 0} {
    set first [lindex $balance_buffers 0]
    set step [expr {[clock_arrival [get_pins $first/X] slow] - [clock_arrival [get_pins $first/A] slow]}]
}
set lag [expr {[mean_clock_arrival aclk slow] - [mean_clock_arrival clk slow]}]
set balance_change [expr {int(round($lag / $step))}]
puts [format "ECO: aclk %.3f ns after clk at the slow corner, %.3f ns a root buffer, %d to take out" \
    $lag $step $balance_change]
if {$balance_change != 0} { incr misses }
puts "ECO: $misses misses to repair"

if {$misses > 0} {
    # Note every cell as it stands, with its place and nets
    proc cell_state {inst} {
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            expr {$net eq "NULL" ? "-" : [$net getName]}
        }]
        list [[$inst getMaster] getName] [$inst getLocation] $nets
    }
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_state $inst]
    }

    # Rebalance the aclk tree and repair on the routed design
    remove_fillers
    global_route -start_incremental
    if {$balance_change > 0} {
        remove_buffers {*}[lrange $balance_buffers 0 [expr {$balance_change - 1}]]
    }
    for {set count 0} {$count < -$balance_change} {incr count} {
        insert_buffer -net [get_nets aclk] -buffer_cell $clock_balance_buffer \
            -buffer_name aclk_balance_eco_$count -net_name aclk_balance_eco_net_$count
    }
    repair_design -slew_margin $slew_margin
    repair_timing -setup {*}$setup_repair_options
    repair_timing -hold -hold_margin $eco_hold_margin

    # Repair the slew of nets that hold repair lengthened
    repair_design -slew_margin $slew_margin
    detailed_placement
    check_placement

    # Unroute every net of a cell that is new, moved, resized or joined anew
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: [dict size $touched] nets to route again"

    # Route the touched nets
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $out_dir/route_drc.rpt -verbose 1
    puts "Detailed route: [detailed_route_num_drvs] violations"
    check_antennas -report_file $out_dir/antennas.rpt
}

# Save before extraction, which drops the router's patches
write_db $out_dir/rfe.odb
write_def $out_dir/rfe.def
write_verilog $out_dir/rfe.v

# Time the extracted wires in both modes at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/rfe.spef
read_spef $out_dir/rfe.spef
report_stage eco $out_dir
report_ports eco $out_dir
report_sram_outputs eco $out_dir
