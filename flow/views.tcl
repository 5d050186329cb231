# Hand-off views of the rfe block

source flow/settings.tcl
set view $::env(VIEW)
set view_file $::env(VIEW_FILE)
set_thread_count $::env(VIEW_THREADS)

# Read the routed design, with the cell views of one corner for a timing model
# Each corner's model is written in a session of its own. With both corners loaded, the fast model
# takes the slow clock-to-output delays.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$view ne "abstract"} {
    read_liberty [set cell_lib_$view]
    read_liberty [set sram_lib_$view]
}
read_db $build_dir/eco/rfe.odb
set block [ord::get_db_block]

if {$view eq "abstract"} {
    # Check that the supply pins cover every wire above the signal layers
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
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

    # Drop the blockages above the signal layers
    # The abstract blocks TopMetal1 too, over the supply pins. Its only shapes are those pins, as
    # checked above, so the top level is left free to strap onto them and to route between them.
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
        } elseif {$words eq "END"} {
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
    puts "Views: abstract with [llength [$block getBTerms]] pins in $view_file"
} else {
    # Time the extracted wires
    # The constraints are the functional ones without the port drivers, because the model would
    # otherwise count the driver's delay into every arc.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    source $rc_script
    read_spef $build_dir/final/rfe.spef
    puts [format "Views: %s corner setup_wns %.3f hold_wns %.3f" $view [worst_slack -max] [worst_slack -min]]

    # Write the timing model
    write_timing_model -library_name [file rootname [file tail $view_file]] $view_file
    puts "Views: $view timing model in $view_file"
}
