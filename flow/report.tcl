# Stage reports

# Print slack, limit violations and clock arrivals of each scene, then area and utilization
proc report_stage {stage out_dir} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts [format "stage %s scene %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $stage $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set arrivals [lmap clock [all_clocks] {
                format "%s %.3f" [get_name $clock] [mean_clock_arrival [get_name $clock] $name]
            }]
            puts "stage $stage scene $name mean_clock_arrival [join $arrivals { }]"
        }
    }
    puts [format "stage %s slew_violations %d capacitance_violations %d fanout_violations %d" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    report_design_area

    # Write the worst paths of each scene
    foreach scene [sta::scenes] {
        set name [$scene name]
        report_checks -path_delay max -scene $name -group_path_count 20 -format end > $out_dir/setup_$name.rpt
        report_checks -path_delay min -scene $name -group_path_count 20 -format end > $out_dir/hold_$name.rpt
        report_checks -path_delay max -scene $name -fields {capacitance slew fanout} -format full_clock_expanded \
            >> $out_dir/setup_$name.rpt
        report_checks -path_delay min -scene $name -fields {capacitance slew fanout} -format full_clock_expanded \
            >> $out_dir/hold_$name.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.rpt
    report_clock_skew -setup > $out_dir/clock_skew.rpt
    report_clock_latency >> $out_dir/clock_skew.rpt
}

# Return the rising arrival of a clock at a pin in a scene, late or midway between early and late
proc clock_arrival {pin scene {edge late}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    if {$edge eq "middle"} { return [expr {($early + $late) / 2}] }
    return $late
}

# Return the port groups of the functional mode with their ports
proc port_groups {} {
    dict create \
        pixel_inputs [get_ports in_*] \
        pixel_outputs [get_ports out_*] \
        axi_inputs [get_ports s_axi_* -filter "direction == input"] \
        axi_outputs [concat [get_ports s_axi_* -filter "direction == output"] [get_ports irq]]
}

# Return the clock pins of the registers that take a group's inputs or drive its outputs
proc port_register_clock_pins {ports scene} {
    set direction [get_property [lindex $ports 0] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
    set registers {}
    foreach path [find_timing_paths $side $ports -path_delay max -scene $scene -group_path_count 100000 \
            -endpoint_path_count 100 -unique_paths_to_endpoint] {
        set pin [get_property $path $end]
        if {[get_property $pin is_port]} continue
        dict set registers [get_full_name [$pin instance]] 1
    }
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        if {[dict exists $registers [get_full_name [$pin instance]]]} { lappend clock_pins $pin }
    }
    return $clock_pins
}

# Print and write the worst port slack of each group, setup at the slow and hold at the fast corner
# apart, and the clock arrival of each port register against the mean arrival of its clock, at both
# functional corners
proc report_ports {stage out_dir} {
    set file [open $out_dir/ports_$stage.rpt w]
    set lines {}
    set group_slacks {}
    set groups [port_groups]
    foreach scene {slow fast} {
        dict for {group ports} $groups {
            set direction [get_property [lindex $ports 0] direction]
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            set slacks {}
            foreach delay {max min} {
                set worst ""
                foreach path [find_timing_paths $side $ports -path_delay $delay -scene $scene \
                        -group_path_count 100000 -endpoint_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
                lappend slacks $worst
            }
            lappend lines [format "ports %s scene %s %s setup_wns %.3f hold_wns %.3f" $stage $scene $group {*}$slacks]
            dict set group_slacks $group $scene $slacks
        }
    }
    dict for {group scenes} $group_slacks {
        lappend lines [format "ports %s %s setup %+.3f ns slow, hold %+.3f ns fast" $stage $group \
            [lindex [dict get $scenes slow] 0] [lindex [dict get $scenes fast] 1]]
    }
    foreach clock [all_clocks] {
        foreach scene {slow fast} { dict set mean [get_name $clock] $scene [mean_clock_arrival [get_name $clock] $scene] }
    }
    dict for {group ports} $groups {
        set offsets {slow {} fast {}}
        foreach pin [port_register_clock_pins $ports slow] {
            set clock [get_name [lindex [get_property $pin clocks] 0]]
            set line [format "port_register %s %s %s %s" $stage $group [get_full_name [$pin instance]] $clock]
            foreach scene {slow fast} {
                set offset [expr {[clock_arrival $pin $scene middle] - [dict get $mean $clock $scene]}]
                dict lappend offsets $scene $offset
                append line [format " %s %+.3f" $scene $offset]
            }
            puts $file "$line ns from the mean"
        }
        set line "ports $stage $group [llength [dict get $offsets slow]] registers from the mean"
        foreach scene {slow fast} {
            set sorted [lsort -real [dict get $offsets $scene]]
            append line [format " %s %+.3f to %+.3f" $scene [lindex $sorted 0] [lindex $sorted end]]
        }
        lappend lines "$line ns"
    }
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}

# Print and write the load of each SRAM read data net and the distance of each of its loads from the pin
proc report_sram_outputs {stage out_dir} {
    set file [open $out_dir/sram_outputs_$stage.rpt w]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set worst_load 0.0
    set worst_net ""
    set farthest 0.0
    set farthest_load ""
    set total 0.0
    set count 0
    foreach sram [get_cells -filter "ref_name == $::sram_master" *] {
        foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [llength [get_pins -of_objects $net]] < 2} continue
            with_output_to_variable text [list report_net -digits 5 $net]
            if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low load]} {
                error "no capacitance of [get_full_name $net]"
            }
            if {$load > $worst_load} {
                set worst_load $load
                set worst_net [get_full_name $net]
            }
            set driver [[ord::get_db_block] findITerm [get_full_name $pin]]
            lassign [$driver getAvgXY] found driver_x driver_y
            foreach iterm [[$driver getNet] getITerms] {
                if {$iterm eq $driver} continue
                lassign [$iterm getAvgXY] found x y
                set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
                set load_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                puts $file [format "sram_output %s %s %.1f fF load %s %.1f um" $stage [get_full_name $pin] \
                    [expr {$load * 1000}] $load_name $distance]
                if {$distance > $farthest} {
                    set farthest $distance
                    set farthest_load $load_name
                }
                set total [expr {$total + $distance}]
                incr count
            }
        }
    }
    set lines [list \
        [format "sram_outputs %s worst load %.1f fF on %s" $stage [expr {$worst_load * 1000}] $worst_net] \
        [format "sram_outputs %s %d loads, mean distance %.1f um, farthest %.1f um (%s)" $stage $count \
            [expr {$count ? $total / $count : 0}] $farthest $farthest_load]]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}
