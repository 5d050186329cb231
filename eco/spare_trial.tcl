# Load flag in spare cells, metal only

source flow/settings.tcl
source flow/report.tcl
source eco/metal_only.tcl
set_thread_count $::env(TRIAL_THREADS)
set out_dir $::env(TRIAL_DIR)
file mkdir $out_dir

# Read the routed design in both modes at both corners
set stage_database $build_dir/eco/rfe.odb
set stage_has_clock_tree 1
source flow/read_stage.tcl

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }

# Note every cell's master, place and orientation
set block [ord::get_db_block]
set before [note_cells]

# Find the flag's sources and the spare cells
# The flag is set by the load acknowledge and cleared by a copy of the window clear, in the cluster
# nearest that copy, and takes the copy's reset from its buffer tree.
set cluster spare_open39
set cluster_prefix ${cluster}_
set set_net [$block findNet u_peak_servo.load_ack]
set clear_net [$block findNet {u_peak_servo.front_clear\[4\]}]
if {$set_net eq "NULL" || $clear_net eq "NULL"} { error "a source net of the load flag is missing" }
set reset_net NULL
foreach iterm [$clear_net getITerms] {
    if {[$iterm isOutputSignal]} { set reset_net [[[$iterm getInst] findITerm RESET_B] getNet] }
}
if {$reset_net eq "NULL"} { error "no reset at the driver of [$clear_net getName]" }

# Take the nearest net of the same reset buffer tree that has room for one more load
# The copy's own reset net may already drive the library's fanout limit of eight pins.
proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}
proc buffer_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {_buf_} [[[$driver getInst] getMaster] getName]]} { return NULL }
    return [$driver getInst]
}
set root $reset_net
while {[set buffer [buffer_driver $root]] ne "NULL"} { set root [[$buffer findITerm A] getNet] }
set tree [list $root]
for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
        if {[$iterm isInputSignal] && [regexp {_buf_} [[[$iterm getInst] getMaster] getName]]} {
            lappend tree [[[$iterm getInst] getFirstOutput] getNet]
        }
    }
}
lassign [[$block findInst ${cluster_prefix}sdfrbp_0] getLocation] flop_x flop_y
set best ""
foreach net $tree {
    if {[input_loads $net] >= 8} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
}
if {$best eq ""} { error "no net of the reset tree of [$reset_net getName] has room for a load" }
set reset_net [lindex $best 0]

proc spare_pin {name pin} {
    set inst [[ord::get_db_block] findInst $::cluster_prefix$name]
    if {$inst eq "NULL"} { error "no spare cell $::cluster_prefix$name" }
    return [$inst findITerm $pin]
}
puts "ECO: load flag in $cluster, set by [$set_net getName], cleared by [$clear_net getName], reset by [$reset_net getName]"

# Move each pin from its tie net to its new net
# The spare cells are kept from repair, which also bars their pins from changes, so each is released
# for its own change only.
set touched {}
set used {}
proc reconnect {name pin net} {
    set iterm [spare_pin $name $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || !([string match *_tie*_net [$old getName]] || [$old getName] eq "${::cluster_prefix}enable")} {
        error "$::cluster_prefix$name/$pin is not on a tie net or the cluster's enable"
    }
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
    dict set ::used [$inst getName] [[$inst getMaster] getName]
    dict set ::touched [$old getName] $old
    dict set ::touched [$net getName] $net
    puts "ECO: $::cluster_prefix$name/$pin from [$old getName] to [$net getName]"
}
proc connect_output {name pin net} {
    set iterm [spare_pin $name $pin]
    if {[$iterm getNet] ne "NULL"} { error "$::cluster_prefix$name/$pin is already connected" }
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch 1
    dict set ::touched [$net getName] $net
}
global_route -start_incremental
set hold_net [odb::dbNet_create $block ${cluster}_load_flag_hold]
set enable_net [odb::dbNet_create $block ${cluster}_load_flag_enable]

# Open the gate on either event, load the set event
reconnect nor2_0 A $set_net
reconnect nor2_0 B $clear_net
connect_output nor2_0 Y $hold_net
reconnect inv_0 A $hold_net
connect_output inv_0 Y $enable_net
reconnect slgcp_0 GATE $enable_net
reconnect sdfrbp_0 D $set_net
reconnect sdfrbp_0 RESET_B $reset_net

# Route the touched nets again, check that no cell changed, save and time the layout
route_touched $touched $out_dir
check_cells $before
save_and_time spare_trial $out_dir

# List the used spare cells
set used_file [open $out_dir/used_spares.txt w]
dict for {name master} $used {
    puts $used_file "$name $master"
    puts "ECO: used $name $master"
}
close $used_file

# Report the flag's paths in every scene
set flag_pins [list [spare_pin sdfrbp_0 D] [spare_pin slgcp_0 GATE]]
set flag_pins [lmap iterm $flag_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set report $out_dir/load_flag.rpt
file delete $report
foreach scene [sta::scenes] {
    set name [$scene name]
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -scene $name -to $flag_pins] 0]
        puts [format "load flag scene %s %s slack %.3f at %s" $name $delay [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
        report_checks -path_delay $delay -scene $name -to $flag_pins -fields {capacitance slew fanout} >> $report
    }
}
