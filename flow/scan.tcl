# Scan insertion by odb

# Swap every flip-flop for its scan twin, scan enable on scan_en
proc scan_swap_flops {} {
    global scan_twins
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [$inst getMaster]
        if {![dict exists $scan_twins [$old_master getName]]} continue
        set new_master [$db findMaster [dict get $scan_twins [$old_master getName]]]
        set name [$inst getName]
        set location [$inst getLocation]
        set twin [odb::dbInst_create $block $new_master ${name}_scan]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        $twin rename $name
        $twin setLocation [lindex $location 0] [lindex $location 1]
        incr swapped
    }
    puts "Scan: swapped $swapped flip-flops for scan flip-flops"
}

# Return the net of a port, made if the port has none
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Return the net on an output pin, made if the pin has none
proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# Return the port that clocks a pin, through buffers, inverters, delay cells and clock gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[[$iterm getInst] getName] has no clock" }
    foreach port [$net getBTerms] { return [$port getName] }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *gcp* $master]} { return [scan_clock_root [$inst findITerm CLK]] }
        if {[regexp {_(buf|inv|dlygate4sd[0-9])_} $master]} { return [scan_clock_root [$inst findITerm A]] }
        error "clock of [[$iterm getInst] getName] comes from $master [$inst getName]"
    }
    error "clock net [$net getName] has no driver"
}

# Return 1 for the first stage of a synchronizer
# Such a flip-flop loads only the D pin of one flip-flop of its own domain, and its D pin comes from a
# constant, a port or a flip-flop of another domain, directly or through one gate (a test bypass).
proc scan_is_first_stage {inst domain_of} {
    set loads {}
    foreach iterm [[scan_output_net $inst Q] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    if {![dict exists $domain_of [[$load getInst] getName]] || [[$load getMTerm] getName] ne "D"} { return 0 }
    set domain [dict get $domain_of [$inst getName]]
    set sources [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 2} {incr level} {
        set inputs {}
        foreach net $sources {
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 1 }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set from [$driver getInst]
                if {[string match *tie* [[$from getMaster] getName]]} { return 1 }
                if {[dict exists $domain_of [$from getName]]} {
                    if {[dict get $domain_of [$from getName]] ne $domain} { return 1 }
                    continue
                }
                if {[[$from getMaster] isBlock]} continue
                foreach pin [$from getITerms] {
                    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
                }
            }
        }
        set sources $inputs
    }
    return 0
}

# Order flip-flops in a serpentine from south to north
proc scan_serpentine {flops band} {
    set rows {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$forward} { set sorted [lreverse $sorted] }
        foreach pair $sorted { lappend order [lindex $pair 1] }
        set forward [expr {!$forward}]
    }
    return $order
}

# Stitch the chains by location, one clock domain to a chain
proc scan_stitch_chains {report} {
    global scan_chain_count scan_twins
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Sort the scan flip-flops by clock port
    set domain_of {}
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [dict values $scan_twins]} continue
        set root [scan_clock_root [$inst findITerm CLK]]
        dict set domain_of [$inst getName] $root
        dict lappend members $root $inst
    }
    set total [dict size $domain_of]

    # Share the chains among the domains by size
    set shares {}
    dict for {root flops} $members {
        dict set shares $root [expr {max(1, int(round($scan_chain_count * double([llength $flops]) / $total)))}]
    }
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
    dict incr shares $largest [expr {$scan_chain_count - [tcl::mathop::+ {*}[dict values $shares]]}]

    # Split each domain into vertical strips, one chain each
    set chains {}
    dict for {root flops} $members {
        set count [dict get $shares $root]
        set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]]
        set size [expr {int(ceil(double([llength $by_x]) / $count))}]
        for {set start 0} {$start < [llength $by_x]} {incr start $size} {
            set strip [lmap pair [lrange $by_x $start [expr {$start + $size - 1}]] {lindex $pair 1}]
            set order [scan_serpentine $strip [expr {round(20.0 * $dbu)}]]
            set mean_x [expr {[tcl::mathop::+ {*}[lmap inst $order {lindex [$inst getLocation] 0}]] / [llength $order]}]
            lappend chains [list $mean_x $root $order]
        }
    }
    if {[llength $chains] != $scan_chain_count} {
        error "made [llength $chains] chains for $scan_chain_count scan ports"
    }

    # Connect the chains, west to east on the scan ports
    set file [open $report w]
    set index 0
    foreach chain [lsort -integer -index 0 $chains] {
        lassign $chain mean_x root order

        # End no chain on the first stage of a synchronizer
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [scan_is_first_stage [lindex $order $last] $domain_of]} { incr last -1 }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set previous [scan_port_net "scan_in\[$index\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [scan_output_net $inst Q]
        }
        set out_port [$block findBTerm "scan_out\[$index\]"]
        set tie [$out_port getNet]
        if {$tie ne "NULL"} {
            $out_port disconnect
            scan_remove_idle_tie $tie
        }

        # Gate the chain's end with test_mode, so that scan_out stays low in functional mode
        # The port buffer goes in here, because the port repair skips an output that the functional
        # case analysis holds constant.
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
        set gate_net [odb::dbNet_create $block "scan_out_gate_net_$index"]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
        set port_net [odb::dbNet_create $block "scan_out_port_net_$index"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect [scan_port_net test_mode]
        [$gate findITerm X] connect $gate_net
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm X] connect $port_net
        $out_port connect $port_net
        set port_box [$out_port getBBox]
        foreach cell [list $gate $buffer] {
            $cell setLocation [$port_box xMin] [expr {[$port_box yMax] + round(30.0 * $dbu)}]
            $cell setPlacementStatus PLACED
        }
        puts $file "chain $index clock $root length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
        puts "Scan: chain $index on $root, [llength $order] flip-flops"
        incr index
    }
    close $file
}

# Remove a tie cell whose net no longer has a load
proc scan_remove_idle_tie {net} {
    set loads [llength [$net getBTerms]]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} return
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
}
