# Clock insertion delays and pin skew limits of the routed block

set corner $::env(CLOCK_CORNER)

# Read the views of one corner
foreach library $::env(CLOCK_LIBRARIES) { read_liberty $library }
read_verilog $::env(CLOCK_NETLIST)
link_design rfe_top
read_spef $::env(CLOCK_SPEF)
read_sdc $::env(CLOCK_SDC)

# Report the arrival at the clock pins of each clock, flip-flops and SRAMs apart
# Each pin's arrival is the mean of its early and late arrival.
puts "Clock insertion delays at the $corner corner, $::env(CLOCK_SDC)"
puts [format "%-6s %-10s %6s %9s %9s %9s" clock sinks pins least_ns mean_ns most_ns]
foreach clock {clk aclk} {
    set arrivals {flip-flops {} SRAMs {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set kind [expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? "SRAMs" : "flip-flops"}]
        set time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        dict lappend arrivals $kind $time
    }
    dict for {kind times} $arrivals {
        if {![llength $times]} continue
        set times [lsort -real $times]
        puts [format "%-6s %-10s %6d %9.3f %9.3f %9.3f" $clock $kind [llength $times] [lindex $times 0] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
    }
}

# Report each clock gate with the registers below it
# A gate placed by its registers has a short gated branch, so the branch delay from the gate's clock
# pin to the mean arrival at its registers stays near that of one or two buffers.
proc mean_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc gated_sinks {pin} {
    set sinks {}
    set buffers 0
    set pending [list $pin]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $load is_register_clock]} {
                lappend sinks $load
            } elseif {[regexp {_(buf|inv)_} [get_property $cell ref_name]]} {
                incr buffers
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return [list $sinks $buffers]
}

set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
puts "Clock gates at the $corner corner"
puts [format "%-40s %9s %7s %8s %9s" gate registers buffers gate_ns branch_ns]
set gated 0
foreach gate [lsort [lmap cell $gates {get_full_name $cell}]] {
    set clock_pin [get_pins $gate/CLK]
    lassign [gated_sinks [get_pins $gate/GCLK]] sinks buffers
    if {![llength $sinks]} { error "clock gate $gate drives no register" }
    set times [lmap sink $sinks {mean_arrival $sink}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set start [mean_arrival $clock_pin]
    incr gated [llength $sinks]
    puts [format "%-40s %9d %7d %8.3f %9.3f" [regsub {\.u_cell$} $gate {}] [llength $sinks] $buffers $start [expr {$mean - $start}]]
}
set total 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} { incr total }
}
puts [format "%d gates, %d of %d register clock pins behind a gate (%.1f%%)" [llength $gates] $gated $total \
    [expr {100.0 * $gated / $total}]]

# Report the worst slack between the two clocks and the skew at the pins that it allows
# A later aclk at its pin takes its lateness from the hold slack of paths from clk to aclk and from
# the setup slack of paths from aclk to clk. An earlier aclk takes it from the other two. The timer
# returns the worst path of each path group, and the removal checks of the reset view synchronizer
# form a group of their own, so the paths are sorted by slack.
proc crossing_path {from to check} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -sort_by_slack]
    if {![llength $paths]} { error "no $check path from $from to $to" }
    return [lindex $paths 0]
}
puts "Worst slack between the clocks at the $corner corner"
puts [format "%-14s %-6s %9s  %s" paths check slack_ns endpoint]
foreach {from to} {clk aclk aclk clk} {
    foreach {check name} {max setup min hold} {
        set path [crossing_path $from $to $check]
        set slack($from,$name) [get_property $path slack]
        puts [format "%-14s %-6s %9.3f  %s" "$from to $to" $name $slack($from,$name) \
            [get_full_name [get_property $path endpoint]]]
    }
}
set late [expr {min($slack(clk,hold), $slack(aclk,setup))}]
set early [expr {min($slack(aclk,hold), $slack(clk,setup))}]
puts [format "aclk may reach its pin up to %.3f ns after and %.3f ns before clk at the %s corner" $late $early $corner]

# Fail either window below the skew promised to the chip at its clock pins
set promised 0.100
set misses 0
foreach {window side} [list $late after $early before] {
    if {$window < $promised} {
        puts [format "FAIL: aclk may reach its pin only %.4f ns %s clk at the %s corner, below the %.3f ns promised" \
            $window $side $corner $promised]
        incr misses
    }
}
if {$misses} { exit 1 }
