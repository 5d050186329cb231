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

# Return the late rising arrival of a clock at a pin in a scene
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return $late
}
