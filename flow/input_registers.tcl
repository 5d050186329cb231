# Pixel input registers

# Make an inclusive region with one box, in microns
proc input_region {name box insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    $region setRegionType INCLUSIVE
    foreach inst $insts { $region addInst $inst }
}

# Buffer each pixel input at its pin and hold its flip-flop at a set distance
# Pins closer together than the band's width share a pair of regions: one at the pins for the
# buffers, and one at the distance for the flip-flops, which spans the pins' rows and enough rows
# besides for the flip-flops at half density. The regions are inclusive, so other cells may share them.
# The buffer and its two nets are marked untouchable, so that the port buffering and the hold repair
# leave the path as designed. Left to it, the hold repair on the global routes added a second buffer
# to 23 of the 28 inputs.
proc input_register_regions {} {
    global input_register_distance input_register_band input_buffer_cell core_llx row_height
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Find the flip-flop behind each pixel input and the height of its pin
    set inputs {}
    foreach port [$block getBTerms] {
        if {![string match in_* [$port getName]]} continue
        set flops {}
        foreach load [[$port getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} { lappend flops [$load getInst] }
        }
        if {[llength $flops] != 1} { error "input [$port getName] reaches [llength $flops] flip-flops, not one" }
        set box [$port getBBox]
        lappend inputs [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [lindex $flops 0] $port]
    }
    if {[llength $inputs] == 0} { error "no pixel inputs found" }

    # Buffer each input and keep repair off the path
    set buffered {}
    foreach input $inputs {
        set port [lindex $input 3]
        set name [string map {[ _ ] {}} [$port getName]]
        insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [[$port getNet] getName]]] \
            -buffer_cell $input_buffer_cell -buffer_name ${name}_buffer -net_name ${name}_buffered
        set buffer [[[[lindex $input 2] findITerm D] getNet] getFirstOutput]
        if {$buffer eq "NULL"} { error "no buffer was inserted at [$port getName]" }
        set buffer [$buffer getInst]
        $buffer setPlacementStatus UNPLACED
        $buffer setDoNotTouch 1
        foreach pin {A X} { [[$buffer findITerm $pin] getNet] setDoNotTouch 1 }
        lappend buffered [linsert $input end $buffer]
    }

    # Group the pins from south to north
    set groups {}
    set group {}
    foreach input [lsort -real -index 0 $buffered] {
        if {[llength $group] > 0 && [lindex $input 0] - [lindex $group end 0] > $input_register_band} {
            lappend groups $group
            set group {}
        }
        lappend group $input
    }
    lappend groups $group

    # Make the regions of each group
    set count 0
    foreach group $groups {
        set pin_x [tcl::mathfunc::max {*}[lmap input $group { lindex $input 1 }]]
        set low [expr {[lindex $group 0 0] - 2 * $row_height}]
        set high [expr {[lindex $group end 0] + 2 * $row_height}]
        set area 0.0
        foreach input $group {
            set master [[lindex $input 2] getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        set extra [expr {max(0.0, (2 * $area / $input_register_band - ($high - $low)) / 2)}]
        set low [row_edge [expr {$low - $extra}] floor]
        set high [row_edge [expr {$high + $extra}] ceil]
        set left [expr {$pin_x + $input_register_distance - $input_register_band / 2}]
        set right [expr {$left + $input_register_band}]
        input_region input_buffers_$count [list $core_llx $low [expr {$core_llx + $input_register_band / 2}] $high] \
            [lmap input $group { lindex $input 4 }]
        input_region input_registers_$count [list $left $low $right $high] [lmap input $group { lindex $input 2 }]
        puts [format "Floorplan: %d input flip-flops held at %.2f %.2f %.2f %.2f, their buffers at the pins" \
            [llength $group] $left $low $right $high]
        incr count
    }
}
