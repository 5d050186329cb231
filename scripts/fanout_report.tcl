# Flip-flop fanout report

source flow/settings.tcl
set design [expr {[info exists ::env(FANOUT_DESIGN)] ? $::env(FANOUT_DESIGN) : "$build_dir/place/rfe.odb"}]
set limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 24}]
set shown [expr {[info exists ::env(FANOUT_SHOWN)] ? $::env(FANOUT_SHOWN) : 20}]

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_def $design
}

# Find the buffers and inverters of the libraries, delay cells included
set repeaters {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set repeaters [get_name $cell] 1
    }
}

# Count the sink pins of a net, through buffers and inverters
# Clock pins are left out, because the tree builder owns them.
proc sink_count {net} {
    global repeaters
    if {[$net getSigType] eq "CLOCK"} { return 0 }
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set inst [$iterm getInst]
        if {![dict exists $repeaters [[$inst getMaster] getName]]} {
            incr count
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr count [sink_count [$output getNet]]
            }
        }
    }
    return $count
}

# Count the loads of every flip-flop output
set block [ord::get_db_block]
set loads {}
set flops 0
foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell is_macro]} continue
    incr flops
    set inst [$block findInst [get_full_name $cell]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend loads [list [sink_count [$iterm getNet]] "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
    }
}
if {$flops == 0} {
    puts "FAIL: no flip-flops found in $design"
    exit 1
}

# Report the worst outputs against the limit
set loads [lsort -integer -decreasing -index 0 $loads]
set over 0
foreach entry $loads {
    if {[lindex $entry 0] > $limit} { incr over }
}
puts "Flip-flop fanout, $design: $flops flip-flops, [llength $loads] outputs, limit $limit loads"
puts [format "%6s  %s" loads output]
foreach entry [lrange $loads 0 [expr {$shown - 1}]] {
    puts [format "%6d  %s" {*}$entry]
}
if {$over > 0} {
    puts "FAIL: $over flip-flop outputs drive more than $limit loads"
    exit 1
}
puts "Fanout check passed"
