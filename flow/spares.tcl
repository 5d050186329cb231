# Spare-cell field

# Return the boxes that no spare cell may overlap, in database units
# Macros count with their halo, fences and blockages as drawn.
proc spare_blocked_boxes {} {
    global macro_halo
    set block [ord::get_db_block]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [concat $boxes [spare_channel_mouths]]
}

# Return the box in front of each line-bank channel's west mouth, as wide as the channel and its halos
# The capture and write data of the upper banks crowd the mouth, and a cluster fixed there overflowed
# the global route on 27 gcell edges.
proc spare_channel_mouths {} {
    global macro_halo spare_mouth_clear
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($macro_halo * $dbu)}]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match *line_delay* [$inst getName]]} { lappend banks [$inst getBBox] }
    }
    set boxes {}
    foreach lower $banks {
        foreach upper $banks {
            set gap [expr {[$upper yMin] - [$lower yMax]}]
            if {$gap <= 2 * $halo || [$upper xMin] != [$lower xMin]} continue
            set closer 0
            foreach other $banks {
                if {[$other yMin] >= [$lower yMax] && [$other yMin] < [$upper yMin]} { set closer 1 }
            }
            if {$closer} continue
            lappend boxes [list [expr {[$lower xMin] - $halo - round($spare_mouth_clear * $dbu)}] \
                [expr {[$lower yMax] - $halo}] [$lower xMin] [expr {[$upper yMin] + $halo}]]
        }
    }
    return $boxes
}

# Return 1 if a box lies inside the core and overlaps none of the blocked boxes
proc spare_box_free {box blocked} {
    lassign $box llx lly urx ury
    set core [[ord::get_db_block] getCoreArea]
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} { return 0 }
    foreach other $blocked {
        lassign $other other_llx other_lly other_urx other_ury
        if {$llx < $other_urx && $urx > $other_llx && $lly < $other_ury && $ury > $other_lly} { return 0 }
    }
    return 1
}

# Snap a point down to the nearest site and row origin
proc spare_snap {x y} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    lassign [$row getOrigin] row_x row_y
    set site_width [$row getSpacing]
    set row_height [[$row getSite] getHeight]
    return [list [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}] \
        [expr {$row_y + (($y - $row_y) / $row_height) * $row_height}]]
}

# Return the orientation of the row at a height
proc spare_row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} { return [$row getOrient] }
    }
    error "no row at y $y"
}

# Lay out cells side by side in rows from a corner, each row at most a width wide
# Returns the box that the cells take.
proc spare_box_of {masters x y width} {
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set rows 1
    set row_used 0
    set widest 0
    foreach master $masters {
        set cell_width [$master getWidth]
        if {$row_used > 0 && $row_used + $cell_width > $width} {
            incr rows
            set row_used 0
        }
        incr row_used $cell_width
        set widest [expr {max($widest, $row_used)}]
    }
    return [list $x $y [expr {$x + $widest}] [expr {$y + $rows * $row_height}]]
}

proc spare_place_row_cells {insts x y width} {
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set cell_x $x
    set cell_y $y
    foreach inst $insts {
        set cell_width [[$inst getMaster] getWidth]
        if {$cell_x > $x && $cell_x + $cell_width - $x > $width} {
            set cell_x $x
            incr cell_y $row_height
        }
        $inst setOrient [spare_row_orient $cell_y]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        incr cell_x $cell_width
    }
}

# Find the nearest free place for a cluster, searching rings around its grid point
proc spare_find_place {x y masters width blocked limit} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {round(2.0 * $dbu)}]
    for {set radius 0} {$radius <= $limit} {incr radius $step} {
        set directions [expr {$radius == 0 ? 1 : 64}]
        for {set k 0} {$k < $directions} {incr k} {
            set angle [expr {6.283185307 * $k / $directions}]
            lassign [spare_snap [expr {round($x + $radius * cos($angle))}] [expr {round($y + $radius * sin($angle))}]] \
                place_x place_y
            set box [spare_box_of $masters $place_x $place_y $width]
            if {[spare_box_free $box $blocked]} { return [list $place_x $place_y $radius $box] }
        }
    }
    return ""
}

# Return the tie cells that a cluster of cells needs, one for every few pins
proc spare_tie_masters {names} {
    global spare_tie_fanout
    set pins [dict create tielo 0 tiehi 0]
    foreach name $names {
        foreach mterm [[[ord::get_db] findMaster sg13g2_$name] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getName] in {CLK SCD SCE GATE}} continue
            dict incr pins [expr {[$mterm getName] eq "RESET_B" ? "tiehi" : "tielo"}]
        }
    }
    set ties {}
    foreach name {tielo tiehi} {
        for {set i 0} {$i < [dict get $pins $name]} {incr i $spare_tie_fanout} { lappend ties $name }
    }
    return $ties
}

# Return the cells of a list whose master matches a pattern
proc spare_of_master {insts pattern} {
    set found {}
    foreach inst $insts {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# Make a spare cell, named by its cluster, cell and index
proc spare_cell {cluster master_name index} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_$master_name]
    if {$master eq "NULL"} { error "no cell sg13g2_$master_name" }
    regsub {_[0-9]+$} $master_name {} function
    return [odb::dbInst_create $block $master ${cluster}_${function}_$index]
}

# Tie every functional input of a cluster's cells inactive, each tie cell driving a few pins
# Reset pins go high, every other input low. The scan pins of the flip-flops and the clock, enable
# and test pins of the clock gate are left to the caller.
proc spare_tie_inputs {cluster insts} {
    global spare_tie_fanout
    set block [ord::get_db_block]
    set pins [dict create 1 {} 0 {}]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SCD SCE GATE}} continue
            dict lappend pins [expr {$pin eq "RESET_B" ? 1 : 0}] $iterm
        }
    }
    set ties {}
    foreach value {0 1} master_name {tielo tiehi} port {L_LO L_HI} {
        set iterms [dict get $pins $value]
        for {set start 0} {$start < [llength $iterms]} {incr start $spare_tie_fanout} {
            set tie [spare_cell $cluster $master_name [expr {$start / $spare_tie_fanout}]]
            set net [odb::dbNet_create $block "[$tie getName]_net"]
            [$tie findITerm $port] connect $net
            foreach iterm [lrange $iterms $start [expr {$start + $spare_tie_fanout - 1}]] { $iterm connect $net }
            lappend ties $tie
        }
    }
    return $ties
}

# Return the clock port of every flip-flop, by instance
proc spare_flop_domains {} {
    set domains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[catch {scan_clock_root $clock} root]} continue
        dict set domains $inst $root
    }
    return $domains
}

# Return the clock port that most of the flip-flops nearest a point are on
proc spare_nearest_domain {x y domains count} {
    set distances {}
    dict for {inst root} $domains {
        lassign [$inst getLocation] inst_x inst_y
        lappend distances [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $root]
    }
    set votes {}
    foreach pair [lrange [lsort -integer -index 0 $distances] 0 [expr {$count - 1}]] {
        dict incr votes [lindex $pair 1]
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Return the test-enable net of the clock gates on a clock port, the net most of them share
proc spare_test_enable {root} {
    set votes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *gcp* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        if {[scan_clock_root [$inst findITerm CLK]] ne $root} continue
        set net [[$inst findITerm SCE] getNet]
        if {$net ne "NULL"} { dict incr votes [$net getName] }
    }
    if {[dict size $votes] == 0} { error "no clock gate on $root" }
    return [[ord::get_db_block] findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
}

# Insert the spare field after global placement, before the scan chains are stitched
# Open-area clusters sit at the free place nearest each point of a grid over the core; one whose
# nearest free place is close to a cluster already placed is left out. Channel clusters sit every
# pitch along each line-bank channel, clear of its mouth, alternately in its two capture fences. Every cell is fixed in
# place. Gates and ties are kept from repair at once, flip-flops and clock gates after the clock tree,
# since the tree builder must reconnect their clock pins.
proc spare_field_insert {report} {
    global spare_pitch spare_open_cells spare_channel_cells spare_row_width spare_search_limit spare_vote_count
    global spare_mouth_clear
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set blocked [spare_blocked_boxes]
    set width [expr {round($spare_row_width * $dbu)}]
    set domains [spare_flop_domains]
    set scan_enable [$block findNet scan_en]
    set file [open $report w]
    set keep_from_repair {}
    set later {}

    # Expand a cluster's cell list into masters
    set open_masters {}
    foreach {name count} $spare_open_cells {
        for {set i 0} {$i < $count} {incr i} { lappend open_masters $name }
    }
    set channel_masters {}
    foreach {name count} $spare_channel_cells {
        for {set i 0} {$i < $count} {incr i} { lappend channel_masters $name }
    }

    # Find the open-area places, nearest the grid first
    set columns [expr {max(1, round(([$core dx] / double($dbu)) / $spare_pitch))}]
    set rows [expr {max(1, round(([$core dy] / double($dbu)) / $spare_pitch))}]
    set pitch_x [expr {[$core dx] / double($columns)}]
    set pitch_y [expr {[$core dy] / double($rows)}]
    set probe [lmap name [concat $open_masters [spare_tie_masters $open_masters]] {[ord::get_db] findMaster sg13g2_$name}]
    set candidates {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
            set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
            lassign [spare_box_of $probe $x $y $width] llx lly urx ury
            set found [spare_find_place [expr {$x - ($urx - $llx) / 2}] [expr {$y - ($ury - $lly) / 2}] \
                $probe $width $blocked [expr {round($spare_search_limit * $dbu)}]]
            if {$found ne ""} { lappend candidates $found }
        }
    }
    set places {}
    set spacing [expr {0.6 * min($pitch_x, $pitch_y)}]
    foreach candidate [lsort -integer -index 2 $candidates] {
        lassign $candidate x y
        set near 0
        foreach place $places {
            if {hypot($x - [lindex $place 0], $y - [lindex $place 1]) < $spacing} { set near 1 }
        }
        if {!$near} { lappend places $candidate }
    }

    # Build the open-area clusters
    set index 0
    foreach place [lsort -integer -index 1 [lsort -integer -index 0 $places]] {
        lassign $place x y
        set cluster [format spare_open%02d $index]
        set insts {}
        set counts {}
        foreach name $open_masters {
            lappend insts [spare_cell $cluster $name [llength [lsearch -all $counts $name]]]
            lappend counts $name
        }
        set ties [spare_tie_inputs $cluster $insts]
        set root [spare_nearest_domain $x $y $domains $spare_vote_count]

        # Clock the two flip-flops through the cluster's gate, test enable shared
        # The gate's enable comes from the first flip-flop, whose D pin is tied low, so the gate closes
        # at the first edge that it passes and stays closed. Tied low, the enable would be a constant,
        # and the timer then takes the gate's output as constant in every mode, test enable or not,
        # which leaves the spare flip-flops unclocked and the scan paths behind them untimed.
        set gate [lindex [spare_of_master $insts *slgcp*] 0]
        set flops [spare_of_master $insts *sdfrbp*]
        set gated [odb::dbNet_create $block ${cluster}_clock]
        set enable [odb::dbNet_create $block ${cluster}_enable]
        [$gate findITerm CLK] connect [$block findNet $root]
        [$gate findITerm SCE] connect [spare_test_enable $root]
        [$gate findITerm GCLK] connect $gated
        [$gate findITerm GATE] connect $enable
        [[lindex $flops 0] findITerm Q] connect $enable
        foreach flop $flops {
            [$flop findITerm CLK] connect $gated
            [$flop findITerm SCE] connect $scan_enable
        }
        spare_place_row_cells [concat $insts $ties] $x $y $width
        foreach inst [concat $insts $ties] {
            if {[[$inst getMaster] isSequential] || $inst eq $gate} {
                lappend later [$inst getName]
            } else {
                lappend keep_from_repair [$inst getName]
            }
        }
        puts $file [format "cluster %s open %.2f %.2f clock %s cells %s" $cluster \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $root \
            [join [lmap inst [concat $insts $ties] {list [$inst getName] [[$inst getMaster] getName]}] ,]]
        incr index
    }
    puts "Spare field: $index open-area clusters"

    # Build the channel clusters, inside the fences of each channel in turn
    set fences {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {![string match *line_delay* [$region getName]]} continue
        lappend fences [list [$box yMin] $region]
    }
    set fences [lsort -integer -index 0 $fences]
    set channel_count 0
    foreach {lower upper} $fences {
        set lower_region [lindex $lower 1]
        set upper_region [lindex $upper 1]
        set box [lindex [$lower_region getBoundaries] 0]
        set start [expr {[$box xMin] + round($spare_mouth_clear * $dbu)}]
        set length [expr {([$box xMax] - $start) / double($dbu)}]
        set count [expr {max(1, round($length / $spare_pitch))}]
        set step [expr {($length * $dbu) / $count}]
        for {set k 0} {$k < $count} {incr k} {
            set region [expr {$k % 2 == 0 ? $lower_region : $upper_region}]
            set fence [lindex [$region getBoundaries] 0]
            set cluster [format spare_channel%02d $channel_count]
            set insts {}
            set counts {}
            foreach name $channel_masters {
                lappend insts [spare_cell $cluster $name [llength [lsearch -all $counts $name]]]
                lappend counts $name
            }
            set ties [spare_tie_inputs $cluster $insts]

            # Clock the flip-flop with the nearest capture flip-flop of its fence
            set centre [expr {round($start + ($k + 0.5) * $step)}]
            set nearest ""
            foreach inst [$region getRegionInsts] {
                if {![[$inst getMaster] isSequential]} continue
                set distance [expr {abs([lindex [$inst getLocation] 0] - $centre)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $inst] }
            }
            set capture [lindex $nearest 1]
            set flop [lindex [spare_of_master $insts *sdfrbp*] 0]
            [$flop findITerm CLK] connect [[$capture findITerm CLK] getNet]
            [$flop findITerm SCE] connect $scan_enable
            set root [scan_clock_root [$flop findITerm CLK]]

            # Place the cluster in the middle row of the fence, clear of nothing but its own members
            set all [concat $insts $ties]
            set total 0
            foreach inst $all { incr total [[$inst getMaster] getWidth] }
            set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
            lassign [spare_snap [expr {$centre - $total / 2}] [expr {[$fence yMin] + $row_height}]] x y
            foreach inst $all { $region addInst $inst }
            spare_place_row_cells $all $x $y $total
            foreach inst $all {
                if {[[$inst getMaster] isSequential]} {
                    lappend later [$inst getName]
                } else {
                    lappend keep_from_repair [$inst getName]
                }
            }
            puts $file [format "cluster %s channel %.2f %.2f clock %s cells %s" $cluster \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $root \
                [join [lmap inst $all {list [$inst getName] [[$inst getMaster] getName]}] ,]]
            incr channel_count
        }
    }
    close $file
    puts "Spare field: $channel_count channel clusters"

    # Keep gates and ties from repair
    foreach name $keep_from_repair { [$block findInst $name] setDoNotTouch 1 }
    global_connect
    puts "Spare field: [expr {[llength $keep_from_repair] + [llength $later]}] cells, [llength $later] kept from repair after the clock tree"
}

# Keep the spare flip-flops and clock gates from repair, once the tree is built
proc spare_field_hold {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {![[$inst getMaster] isSequential] && ![string match *gcp* [[$inst getMaster] getName]]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "Spare field: $count flip-flops and clock gates kept from repair"
}

# Take the spare clock gates off their clock nets while the tree is built
# The tree builder balanced the 53 gates, spread over the whole core, as sinks of their own, which
# raised the clock power by 1.2 mW. Each gate gets a branch of its own from the built tree instead.
proc spare_gates_detach {} {
    global spare_gate_roots
    set spare_gate_roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || ![string match *gcp* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        dict set spare_gate_roots [$inst getName] [[$clock getNet] getName]
        $clock disconnect
    }
    puts "Spare field: [dict size $spare_gate_roots] clock gates taken off their clocks for the tree"
}

# Return the clock port that drives a net through buffers and an even number of inverters, or nothing
proc spare_ungated_root {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] { return [expr {$inverted ? "" : [$port getName]}] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {_(buf|inv)_} $master]} { return "" }
        if {[regexp {_inv_} $master]} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Clock each spare gate through a branch of its own from the nearest tree net of its clock with room
# A tree net qualifies if it drives fewer than a cluster of loads and no SRAM, lies on no path to the
# port registers' leaf buffers, carries the clock's own sense, and arrives early enough for the spare
# flip-flops to come no later than the window around the mean. A branch on the path to the input
# registers delayed them by up to 0.03 ns at the fast corner, a third of their hold margin. Its wire to the gate is cut into hops of at most the reach, with a buffer at the
# end of each, the last one beside the gate. Joined straight to leaf nets of their clock, the gates
# took up to 526 um of leaf wire, which slowed the clock edges of the registers on those leaves.
proc spare_gates_branch {} {
    global spare_gate_roots cts_cluster_size spare_clock_reach spare_clock_buffer spare_clock_cells
    global spare_branch_delay spare_hop_delay spare_clock_early spare_clock_late
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($spare_clock_reach * $dbu)}]
    set most_delay [tcl::mathfunc::max {*}[dict values $spare_clock_cells]]
    estimate_parasitics -placement

    # Hold the nets above the port registers' leaf buffers, whose arrival is set
    set held_nets {}
    foreach inst [$block getInsts] {
        if {![string match *_register_clock_* [$inst getName]]} continue
        while {$inst ne "NULL" && [regexp {_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            dict set held_nets [$net getName] 1
            set driver [$net getFirstOutput]
            set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        }
    }

    # List the tree nets with room, with their arrival and pin places, by clock
    set nets {}
    foreach inst [$block getInsts] {
        if {![regexp {_(buf|inv)_} [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [dict exists $held_nets [$net getName]]} continue
        if {[string match *_register_* [$net getName]]} continue
        set loads 0
        set macro 0
        set points {}
        foreach iterm [$net getITerms] {
            lappend points {*}[lrange [$iterm getAvgXY] 1 2]
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
        }
        if {$macro || $loads >= $cts_cluster_size} continue
        set root [spare_ungated_root $net]
        if {$root eq ""} continue
        set arrival [clock_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] slow]
        dict lappend nets $root [list $net $arrival $loads $points]
    }
    foreach root [dict keys $nets] { dict set means $root [mean_clock_arrival $root slow] }

    # Take for each gate the net with the least new wire that a delay beside the gate can bring into the
    # window, or else the net that comes nearest it
    set total 0.0
    set farthest 0.0
    set branches {}
    dict for {name root} $spare_gate_roots {
        set gate [$block findInst $name]
        lassign [$gate getLocation] gate_x gate_y
        set best ""
        set index -1
        foreach candidate [dict get $nets $root] {
            incr index
            lassign $candidate net arrival loads points
            if {$loads >= $cts_cluster_size} continue
            set wire ""
            foreach {x y} $points {
                set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
                if {$wire eq "" || $distance < $wire} {
                    set wire $distance
                    set start [list $x $y]
                }
            }
            set hops [expr {max(1, int(ceil(double($wire) / $reach)))}]
            set offset [expr {$arrival + $spare_branch_delay + ($hops - 1) * $spare_hop_delay - [dict get $means $root]}]
            set excess [expr {max(0.0, $offset - $spare_clock_late, -$spare_clock_early - $offset - $most_delay)}]
            if {$best eq "" || $excess < [lindex $best 4] || ($excess == [lindex $best 4] && $wire < [lindex $best 0])} {
                set best [list $wire $index $hops $start $excess]
            }
        }
        if {$best eq ""} { error "no net of the $root tree has room for $name" }
        if {[lindex $best 4] > 0} {
            puts [format "Spare field: %s takes the nearest net to the arrival window, %.3f ns outside it" $name [lindex $best 4]]
        }
        lassign $best wire index hops start excess
        set candidates [dict get $nets $root]
        lassign [lindex $candidates $index] net arrival loads points
        dict set nets $root [lreplace $candidates $index $index [list $net $arrival [expr {$loads + 1}] $points]]

        # Chain a buffer at the end of each hop from the net to the gate
        lassign $start start_x start_y
        set source $net
        set cluster [regsub {_slgcp_[0-9]+$} $name {}]
        for {set hop 1} {$hop <= $hops} {incr hop} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $spare_clock_buffer] ${cluster}_clock_branch_$hop]
            $buffer setLocation [expr {round($start_x + ($gate_x - $start_x) * double($hop) / $hops)}] \
                [expr {round($start_y + ($gate_y - $start_y) * double($hop) / $hops)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $source
            set source [odb::dbNet_create $block [$buffer getName]_net]
            $source setSigType CLOCK
            [$buffer getFirstOutput] connect $source
        }
        [$gate findITerm CLK] connect $source
        set total [expr {$total + $wire / double($dbu)}]
        set farthest [expr {max($farthest, $wire / double($dbu))}]
        lappend branches [list $name $buffer [$net getName] $wire $hops]
    }
    global_connect

    # Give the buffer beside each gate the delay that brings its flip-flops nearest the mean
    estimate_parasitics -placement
    foreach branch $branches {
        lassign $branch name buffer
        set flop [regsub {_slgcp_([0-9]+)$} $name {_sdfrbp_0}]
        set offset [expr {[clock_arrival [get_pins $flop/CLK] slow middle] - [dict get $means [dict get $spare_gate_roots $name]]}]
        set choice $spare_clock_buffer
        dict for {cell delay} $spare_clock_cells {
            if {abs($offset + $delay) < abs($offset + [dict get $spare_clock_cells $choice])} { set choice $cell }
        }
        $buffer swapMaster [[ord::get_db] findMaster $choice]
    }

    # Report each branch and its spare flip-flops against the mean
    estimate_parasitics -placement
    set offsets {}
    foreach branch $branches {
        lassign $branch name buffer net wire hops
        set root [dict get $spare_gate_roots $name]
        set flop [regsub {_slgcp_([0-9]+)$} $name {_sdfrbp_0}]
        set offset [expr {[clock_arrival [get_pins $flop/CLK] slow middle] - [mean_clock_arrival $root slow]}]
        lappend offsets $offset
        puts [format "Spare field: %s from %s, new wire %.1f um, hops %d, %s beside the gate, flip-flops at %+.3f ns from the mean" \
            $name $net [expr {$wire / double($dbu)}] $hops [[$buffer getMaster] getName] $offset]
    }
    set offsets [lsort -real $offsets]
    puts [format "Spare field: %d gates on branches, %.0f um of new wire, farthest %.1f um, flip-flops %+.3f to %+.3f ns from the mean" \
        [llength $branches] $total $farthest [lindex $offsets 0] [lindex $offsets end]]
}
