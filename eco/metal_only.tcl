# Steps of a change in metal only

# Return a cell's master, place, orientation and status
proc cell_place {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

# Note every cell as it stands before the change
proc note_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [cell_place $inst]
    }
    return $cells
}

# Unroute the touched nets and route them again on the signal layers
proc route_touched {touched out_dir} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] 1] \
        -output_drc $out_dir/route_drc.rpt -verbose 1
    puts "Detailed route: [detailed_route_num_drvs] violations"
    check_antennas -report_file $out_dir/antennas.rpt
}

# Stop unless every cell stands as it did, with none added or removed
proc check_cells {before} {
    set insts [[ord::get_db_block] getInsts]
    set changed 0
    foreach inst $insts {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [cell_place $inst]} {
            puts "ECO: cell $name changed"
            incr changed
        }
    }
    incr changed [expr {[dict size $before] - [llength $insts]}]
    puts "ECO: $changed cells added, removed, moved or changed"
    if {$changed != 0} { error "the change is not metal only" }
}

# Save the changed layout, then time its extracted wires in both modes at both corners
# The database is saved before extraction, which drops the router's patches.
proc save_and_time {stage out_dir} {
    write_db $out_dir/rfe.odb
    write_def $out_dir/rfe.def
    write_verilog $out_dir/rfe.v
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $out_dir/rfe.spef
    read_spef $out_dir/rfe.spef
    report_stage $stage $out_dir
}
