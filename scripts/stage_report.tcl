# Pixel-path stage report

source flow/settings.tcl
set design [expr {[info exists ::env(STAGE_DESIGN)] ? $::env(STAGE_DESIGN) : "$build_dir/place/rfe.odb"}]
set spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : ""}]
set limit [expr {[info exists ::env(STAGE_LIMIT)] ? $::env(STAGE_LIMIT) : 2.0}]

# Read the layout at the slow corner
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
read_sdc $func_sdc

# Take the parasitics from the SPEF, or estimate them from the placement
if {$spef ne ""} {
    read_spef $spef
    set_propagated_clock [all_clocks]
    set propagated 1
    set wires "SPEF $spef, propagated clocks"
} else {
    source $rc_script
    estimate_parasitics -placement
    set propagated 0
    set wires "estimated from the placement, ideal clocks"
}

# Name the stages of each side by their capture registers
set stages {}
foreach side {front back} {
    lappend stages [list $side pixel_input input "^u_${side}_input\\."]
    lappend stages [list $side flat_correction subtract "^u_${side}_correction\\.(level|gain|gain_copy)\\\["]
    lappend stages [list $side flat_correction multiply_1 "^u_${side}_correction\\.product_(low|high)\\\["]
    lappend stages [list $side flat_correction multiply_2 "^u_${side}_correction\\.(partial|round_high|round_upper|round_lower)\\\["]
    lappend stages [list $side flat_correction round "^u_${side}_correction\\.data_out\\\["]
    lappend stages [list $side resampler select "^u_${side}_resampler\\.(operand|tap)\\\["]
    lappend stages [list $side resampler multiply_1 "^u_${side}_resampler\\.product_(low|high)\\\["]
    lappend stages [list $side resampler multiply_2 "^u_${side}_resampler\\.product\\\["]
    lappend stages [list $side resampler sum_round "^u_${side}_resampler\\.data_out\\\["]
    if {$side eq "back"} {
        lappend stages [list back line_delay lane "^u_line_delay\\.bank_pixel\\\["]
        lappend stages [list back line_delay subtract "^u_line_delay\\.(difference|offset)\\\["]
        lappend stages [list back line_delay compress "^u_line_delay\\.(sum|carry)\\\["]
        lappend stages [list back line_delay add "^u_line_delay\\.data_out\\\["]
    }
    lappend stages [list $side stitcher subtract "^u_${side}_stitcher\\.(difference|offset|weight|weight_copy)\\\["]
    lappend stages [list $side stitcher compress "^u_${side}_stitcher\\.(sum|carry)\\\["]
    lappend stages [list $side stitcher output "^u_${side}_stitcher\\.out_(data|valid|start)"]
}

# Plant a stage that matches no register, to see the check fail
if {[info exists ::env(STAGE_FAULT)]} {
    puts "Planting the stage pattern $::env(STAGE_FAULT), which should match no register"
    lappend stages [list front planted planted $::env(STAGE_FAULT)]
}

# Collect the flip-flops, without the SRAMs
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property $cell is_macro]} { lappend registers $cell }
}
set names [lmap cell $registers {get_full_name $cell}]

# Return the clock arrival at the clock pin of an instance
# An ideal clock arrives with the launch edge at 0 ns, and the timer leaves no clock arrival on the pin.
proc launch_clock {inst} {
    global propagated
    if {!$propagated} { return 0.0 }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} { return [get_property $pin arrival_max_rise] }
    }
    error "[get_full_name $inst] has no clock pin"
}

# Measure each stage from the launch clock pin to the capture D pins
# With propagated clocks the path of least slack need not be the one of longest delay, so the worst
# fifty paths of each stage are compared.
puts "Pixel-path stages, $design, parasitics $wires"
puts "Delay is the data arrival at the capture D pin less the clock arrival at the launch clock pin, at the"
puts "slow corner with the late derate of the SDC, without setup time, uncertainty or capture clock."
puts [format "%-6s %-16s %-18s %9s %9s  %s" side unit stage d_pins delay_ns "worst path"]
set failures 0
set delays {}
foreach stage $stages {
    lassign $stage side unit name pattern
    set ends {}
    foreach cell $registers full $names {
        if {![regexp $pattern $full]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin name] eq "D"} { lappend ends $pin }
        }
    }
    if {[llength $ends] == 0} {
        puts [format "%-6s %-16s %-18s %9d %9s  FAIL: pattern %s matches no register" $side $unit $name 0 - $pattern]
        incr failures
        continue
    }
    set worst -1.0
    set worst_path ""
    foreach path [find_timing_paths -from $registers -to $ends -path_delay max -group_path_count 50 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set delay [expr {[get_property $path arrival] - [launch_clock [get_property $start instance]]}]
        if {$delay > $worst} {
            set worst $delay
            set worst_path "[get_full_name $start] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    if {$worst < 0.0} {
        puts [format "%-6s %-16s %-18s %9d %9s  FAIL: no register-to-register path" $side $unit $name [llength $ends] -]
        incr failures
        continue
    }
    puts [format "%-6s %-16s %-18s %9d %9.3f  %s" $side $unit $name [llength $ends] $worst $worst_path]
    lappend delays [list $worst "$side $unit $name"]
}

# Compare the spread with the limit
if {[llength $delays] > 0} {
    set sorted [lsort -real -index 0 $delays]
    lassign [lindex $sorted 0] low low_stage
    lassign [lindex $sorted end] high high_stage
    set spread [expr {$high - $low}]
    puts [format "Longest %.3f ns (%s), shortest %.3f ns (%s)" $high $high_stage $low $low_stage]
    if {$spread > $limit} {
        puts [format "FAIL: spread %.3f ns exceeds %.3f ns" $spread $limit]
        incr failures
    } else {
        puts [format "Spread %.3f ns, within %.3f ns" $spread $limit]
    }
}
if {$failures > 0} {
    puts "Stage check FAILED ($failures failures)"
    exit 1
}
puts "Stage check passed"
