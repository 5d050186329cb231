# Placement of the rfe block

source flow/settings.tcl
source flow/report.tcl
set_thread_count $thread_count
set out_dir $build_dir/place
file mkdir $out_dir

# Read the power grid stage
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
read_db $build_dir/pdn/rfe.odb
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }

# Keep the SRAM read data nets unbuffered during global placement
# The placer's own timing repair would buffer these nets, and a buffer lets the placer carry the
# capture flip-flop away from the SRAM. The repairs after placement see the nets again.
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == output"]
set sram_read_nets [get_nets -of_objects $sram_outputs]
set_dont_touch $sram_read_nets

# Place globally, driven by timing with the stage bounds
add_stage_bounds
global_placement -timing_driven -density $placement_density
remove_stage_bounds
unset_dont_touch $sram_read_nets
set block [ord::get_db_block]

# Hold every signal pin at its place in the released outline
# The floorplan's rules placed the pins of releases 1.0 to 2.2, and the chip is routed to those places.
# The pin placer also weighs the netlist and moved most pins of release 3.0's netlist by a few microns,
# so the pins go back to release 2.2's places from a table. They move after global placement: moved
# at the floorplan, the same few microns changed the whole placement, and the tree builder then took
# 280 more clock buffers and 1.9 mW more clock power.
source flow/pin_places.tcl
set signal_pins [lmap port [$block getBTerms] { expr {[$port getSigType] eq "SIGNAL" ? [$port getName] : [continue]} }]
if {[llength $signal_pins] != [llength $frozen_pin_places]} {
    error "the design has [llength $signal_pins] signal pins, the table [llength $frozen_pin_places]"
}
foreach place $frozen_pin_places {
    lassign $place name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} { error "no pin $name in the design" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
}
puts "Placement: [llength $frozen_pin_places] signal pins held at the places of release 2.2"

# Insert the spare field, then stitch the scan chains by location
source flow/scan.tcl
source flow/spares.tcl
spare_field_insert $out_dir/spare_field.txt
scan_stitch_chains $out_dir/scan_chains.txt

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Buffer the scan enable port
# buffer_ports leaves out inputs under case analysis, but scan_en switches in shift mode and must
# reach its tree through a buffer of its own.
insert_buffer -net [get_nets scan_en] -buffer_cell $scan_enable_buffer \
    -buffer_name scan_en_port -net_name scan_en_port_net
repair_design -slew_margin $slew_margin

# Move the tie cells of the SRAM pins into the capture fences, under their pins
# Each unused SRAM test pin has a tie cell of its own. Kept out of the exclusive fences, the tie cells
# of the line banks land beyond the channels, and their wires fill the channel mouths.
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    set region [$block findRegion "capture_[string map {. _} [$sram getName]]"]
    set fence [lindex [$region getBoundaries] 0]
    set moved 0
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set tie [$driver getInst]
        if {[$tie getRegion] ne "NULL"} continue
        $region addInst $tie
        $tie setLocation [[$iterm getBBox] xMin] [expr {([$fence yMin] + [$fence yMax]) / 2}]
        incr moved
    }
    puts "Placement: $moved tie cells of [$sram getName] moved into its capture fence"
}

# Tie off the constant pins of the fenced flip-flops inside their fences
# A capture flip-flop without a reset has its reset pin tied high, and the repair feeds these pins
# through buffer trees whose wires also crowd the channel mouths. Each such pin gets a tie cell of
# its own beside it, and the buffers that then drive nothing are removed.
proc constant_value {net} {
    set invert 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {$master eq "sg13g2_tiehi"} { return [expr {!$invert}] }
        if {$master eq "sg13g2_tielo"} { return $invert }
        if {[regexp {_inv_} $master]} {
            set invert [expr {!$invert}]
        } elseif {![regexp {_buf_} $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set tie_cells [dict create 1 [list [[ord::get_db] findMaster sg13g2_tiehi] L_HI] 0 [list [[ord::get_db] findMaster sg13g2_tielo] L_LO]]
set old_nets {}
set count 0
foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    foreach inst [$region getRegionInsts] {
        if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            set value [constant_value $net]
            if {$value eq ""} continue
            lassign [dict get $tie_cells $value] master port
            set tie [odb::dbInst_create $block $master fence_tie_$count]
            set tie_net [odb::dbNet_create $block fence_tie_net_$count]
            [$tie findITerm $port] connect $tie_net
            $iterm disconnect
            $iterm connect $tie_net
            $region addInst $tie
            $tie setLocation [[$iterm getBBox] xMin] [expr {([$fence yMin] + [$fence yMax]) / 2}]
            dict set old_nets [$net getName] $net
            incr count
        }
    }
}
set removed 0
while {[dict size $old_nets] > 0} {
    set upper {}
    dict for {name net} $old_nets {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { dict set upper [[$input getNet] getName] [$input getNet] }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict unset upper $name
        incr removed
    }
    set old_nets $upper
}
global_connect
puts "Placement: $count constant pins of fenced flip-flops tied in their fences, $removed cells removed"

# Legalize
detailed_placement
check_placement

# Report the placed timing
estimate_parasitics -placement
report_sram_outputs place $out_dir
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/worst_endpoints.rpt
report_checks -path_delay max -path_group clk -fields {capacitance slew fanout} > $out_dir/worst_path_clk.rpt
report_checks -path_delay max -path_group aclk -fields {capacitance slew fanout} > $out_dir/worst_path_aclk.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $out_dir/check_setup.rpt

# List the endpoints that neither a clock nor a delay bound reaches
# check_setup also names the first stage of each reset synchronizer, which only set_max_delay bounds.
set open_ends {}
foreach line [split [read [open $out_dir/check_setup.rpt]] "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} { lappend open_ends $name }
}
set file [open $out_dir/unconstrained.rpt w]
foreach name $open_ends { puts $file $name }
close $file
puts "Unconstrained endpoints: [llength $open_ends]"
report_design_area

# Save
write_db $out_dir/rfe.odb
write_def $out_dir/rfe.def
write_verilog $out_dir/rfe_placed.v

# Write a copy without the scan outputs for the equivalence check, which compares functional mode
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog $out_dir/rfe_placed_equiv.v
