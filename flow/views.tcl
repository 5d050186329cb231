# Hand-off views of the rfe block

source flow/settings.tcl
set view $::env(VIEW)
set view_file $::env(VIEW_FILE)
set_thread_count $::env(VIEW_THREADS)

# Read the routed design
# A timing model is written in a session of its own corner. With both corners loaded, the fast model
# takes the slow clock-to-output delays. The constraints are written with both corners loaded, so that
# each port budget refers to a register near the mean clock arrival at both.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$view eq "constraints"} {
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner [set cell_lib_$corner]
        read_liberty -corner $corner [set sram_lib_$corner]
    }
} elseif {$view ne "abstract"} {
    read_liberty [set cell_lib_$view]
    read_liberty [set sram_lib_$view]
}
read_db $build_dir/eco/rfe.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Return the boxes of a box that the given boxes leave free, one vertical slab at a time
proc free_boxes {outline boxes} {
    lassign $outline left bottom right top
    set edges [list $left $right]
    foreach box $boxes { lappend edges [lindex $box 0] [lindex $box 2] }
    set edges [lsort -integer -unique $edges]
    set free {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x0 && $bx1 >= $x1} { lappend spans [list $by0 $by1] }
        }
        set y $bottom
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $y} { lappend free [list $x0 $y $x1 $y0] }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $top} { lappend free [list $x0 $y $x1 $top] }
    }

    # Join neighbouring slabs of the same height
    set joined {}
    foreach box [lsort -integer -index 1 [lsort -integer -index 3 [lsort -integer -index 0 $free]]] {
        set last [lindex $joined end]
        if {[llength $last] && [lindex $last 1] == [lindex $box 1] && [lindex $last 3] == [lindex $box 3]
            && [lindex $last 2] == [lindex $box 0]} {
            lset joined end 2 [lindex $box 2]
        } else {
            lappend joined $box
        }
    }
    return $joined
}

if {$view eq "abstract"} {
    set top_level [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
    set supply_layer [$tech findLayer TopMetal1]

    # Collect the supply pins
    set pin_boxes {}
    set supply_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend pin_boxes [list $layer {*}$corners]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {$layer ne [$supply_layer getName]} {
                        error "supply pin [$bterm getName] has a shape on $layer"
                    }
                    lappend supply_boxes $corners
                }
            }
        }
    }

    # Check that the supply pins cover every wire above the signal layers
    set open_wires 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getRoutingLevel] <= $top_level} continue
                set layer [[$wire getTechLayer] getName]
                set covered 0
                foreach box $pin_boxes {
                    lassign $box pin_layer x0 y0 x1 y1
                    if {$pin_layer eq $layer && [$wire xMin] >= $x0 && [$wire yMin] >= $y0
                        && [$wire xMax] <= $x1 && [$wire yMax] <= $y1} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} { incr open_wires }
            }
        }
    }
    if {$open_wires > 0} {
        error "$open_wires supply wires above the signal layers lie outside the block's pins"
    }

    # Write the abstract with every used layer blocked over the whole block
    write_abstract_lef -bloat_occupied_layers $view_file

    # Block TopMetal1 between the supply pins and leave TopMetal2 free
    # The abstract blocks TopMetal1 over the supply pins too, which would hide them. The chip reaches the
    # pins from TopMetal2 through TopVia2, so TopMetal1 is blocked everywhere else.
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set obstruction {}
    foreach box [free_boxes $outline $supply_boxes] {
        lappend obstruction [format "     RECT  %s ;" [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] " "]]
    }
    set file [open $view_file]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set kept {}
    set in_obstruction 0
    set skip 0
    foreach line $lines {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $words eq "END"} {
            lappend kept "    LAYER [$supply_layer getName] ;" {*}$obstruction
            set in_obstruction 0
            set skip 0
        } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
            set skip [expr {[[$tech findLayer $layer] getRoutingLevel] > $top_level}]
        }
        if {!$skip} { lappend kept $line }
    }
    set file [open $view_file w]
    puts $file [join $kept \n]
    close $file
    puts "Views: abstract with [llength [$block getBTerms]] pins and [llength $obstruction] TopMetal1 blockages in $view_file"
} elseif {$view eq "constraints"} {
    # Time the extracted wires at both corners under the signed-off constraints
    source $rc_script
    read_spef $build_dir/final/rfe.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        puts [format "Views: constraints %s at the %s corner setup_wns %.4f hold_wns %.4f" $::env(VIEW_SDC) $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }

    # Write the constraints as the timer holds them
    write_sdc -digits 4 $view_file

    # Drop the library name from the port drivers
    # With two corners loaded the writer names the slow library of the driving cell, which a session of
    # the fast corner does not hold. Without the name the driver comes from the corner's own library.
    set file [open $view_file]
    set text [read $file]
    close $file
    set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
    if {[string match "*-library*" $text]} {
        error "a library name is left in $view_file"
    }
    set file [open $view_file w]
    puts -nonewline $file $text
    close $file
    puts "Views: constraints in $view_file, $drivers port drivers"
} else {
    # Time the extracted wires
    # The constraints are the functional ones without the port drivers, because the model would
    # otherwise count the driver's delay into every arc.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    source $rc_script
    read_spef $build_dir/final/rfe.spef

    # Time the model as OpenSTA times the netlist
    if {[info exists ::env(MODEL_SETTINGS)]} { source $::env(MODEL_SETTINGS) }
    puts [format "Views: %s corner setup_wns %.3f hold_wns %.3f" $view [worst_slack -max] [worst_slack -min]]

    # Write the timing model
    write_timing_model -library_name [file rootname [file tail $view_file]] $view_file
    puts "Views: $view timing model in $view_file"
}
