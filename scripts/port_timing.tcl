# Port timing of the block or of its timing model

set corner $::env(PORT_CORNER)
set design $::env(PORT_DESIGN)
set table $::env(PORT_TABLE)
puts "Port timing of the $design at the $corner corner"

# Read the routed netlist with its parasitics, or the model inside a wrapper
if {$design eq "netlist"} {
    foreach library $::env(PORT_LIBRARIES) { read_liberty $library }
    read_verilog $::env(PORT_NETLIST)
    link_design rfe_top
    read_spef $::env(PORT_SPEF)
} else {
    read_liberty $::env(PORT_MODEL)
    set cell [lindex [get_lib_cells */rfe_top] 0]
    if {$cell eq ""} { error "no cell rfe_top in $::env(PORT_MODEL)" }

    # Write a wrapper that joins each port of the model to a port of its own
    set widths {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            set width [expr {[dict exists $widths $base] ? max([lindex [dict get $widths $base] 1], $bit + 1) : $bit + 1}]
            dict set widths $base [list $direction $width]
        } else {
            dict set widths $name [list $direction 0]
        }
    }
    set wrapper [file rootname $table]_wrapper.v
    set file [open $wrapper w]
    puts $file "module rfe_wrapper ([join [dict keys $widths] {, }]);"
    dict for {name entry} $widths {
        lassign $entry direction width
        puts $file [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
    }
    puts $file "  rfe_top u_block ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design rfe_wrapper
}

# Clock the ports at their functional periods with an ideal boundary
create_clock -name clk -period 6.944 [get_ports clk]
create_clock -name aclk -period 13.888 [get_ports aclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 0.020 [all_outputs]

# Derate both as the block was timed
# The model's clock-to-output arcs are written without the derates and take them from this session,
# like any cell's, while its setup and hold arcs already hold them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Time every port of a group from the clock edge at the port
set groups {
    pixel_inputs in_* input clk
    axi_inputs s_axi_* input aclk
    pixel_outputs out_* output clk
    axi_outputs {s_axi_* irq} output aclk
}
foreach {group patterns direction clock} $groups {
    set ports [get_ports $patterns -filter "direction == $direction"]
    if {$direction eq "input"} {
        set_input_delay 0.0 -clock $clock $ports
    } else {
        set_output_delay 0.0 -clock $clock $ports
    }
}

# Write the setup and hold times of each input and the clock-to-output delays of each output
set file [open $table w]
set count 0
foreach {group patterns direction clock} $groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns -filter "direction == $direction"] {
        set name [get_full_name $port]
        foreach check {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $check]
            } else {
                set paths [find_timing_paths -to $port -path_delay $check]
            }
            if {[llength $paths] == 0} {
                puts $file [format "%s %s %s none" $group $name $check]
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            if {$direction eq "input"} {
                set figure [expr {$check eq "max" ? $period - $slack : -$slack}]
            } else {
                set figure [expr {$check eq "max" ? $period - $slack : $slack}]
            }
            puts $file [format "%s %s %s %.4f" $group $name $check $figure]
            incr count
        }
    }
}
close $file
puts "Port timing: $count figures in $table"
