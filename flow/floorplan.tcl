# Floorplan of the rfe block

source flow/settings.tcl
set_thread_count $thread_count
set out_dir $build_dir/floorplan
file mkdir $out_dir

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
read_verilog $build_dir/synth/rfe_synth.v
link_design $design_top
read_sdc $func_sdc
set_dont_use $dont_use_cells

# Report the starting utilization of the frozen outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.48
set row_height 3.78
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.4f" \
    $cell_area $macro_area $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die with room for the core ring
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Make routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Find the SRAMs by their master and role
proc find_macro {pattern} {
    global sram_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $sram_master* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Place an SRAM with its lower-left corner on the row and site grid
proc place_sram {inst x y orientation} {
    global core_llx core_lly site_width row_height macro_halo
    set x [expr {$core_llx + floor(($x - $core_llx) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_lly + floor(($y - $core_lly) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "Floorplan: %s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
}

set sram [find_macro *front_correction*]
set sram_width [expr {double([[$sram getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram getMaster] getHeight]) / $dbu}]

# Place the correction SRAMs on the west corners, pins towards the core
place_sram [find_macro *front_correction*] $core_llx [expr {$core_ury - $sram_height}] R0
place_sram [find_macro *back_correction*] $core_llx $core_lly MX

# Stack the line banks in the south-east corner as two face-to-face pairs
set bank_x [expr {$core_urx - $sram_width}]
set bank3_y $core_lly
set bank2_y [expr {$bank3_y + $sram_height + $line_bank_channel}]
set bank1_y [expr {$bank2_y + $sram_height + 2 * $macro_halo}]
set bank0_y [expr {$bank1_y + $sram_height + $line_bank_channel}]
place_sram [find_macro *bank3*] $bank_x $bank3_y MX
place_sram [find_macro *bank2*] $bank_x $bank2_y R0
place_sram [find_macro *bank1*] $bank_x $bank1_y MX
place_sram [find_macro *bank0*] $bank_x $bank0_y R0

# Return an SRAM's outline in microns
proc macro_box {pattern} {
    set box [[find_macro $pattern] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# Remove rows under the SRAMs and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Find the channels of the face-to-face line banks
set lower_channel [list [lindex [macro_box *bank3*] 0] [lindex [macro_box *bank3*] 3] \
    [lindex [macro_box *bank2*] 2] [lindex [macro_box *bank2*] 1]]
set upper_channel [list [lindex [macro_box *bank1*] 0] [lindex [macro_box *bank1*] 3] \
    [lindex [macro_box *bank0*] 2] [lindex [macro_box *bank0*] 1]]

# Place clocks and resets at the centre of the north edge
set die_ury [expr {$core_ury + $margin_y}]
set centre_x [expr {($core_llx + $core_urx) / 2}]
set offset -7.68
foreach port {rst_n clk aclk aresetn} {
    place_pin -pin_name $port -layer $pin_layer_vertical -pin_size {0.30 1.00} \
        -location [list [expr {$centre_x + $offset}] $die_ury] -force_to_die_boundary
    set offset [expr {$offset + 3.84}]
}

# Place the other pins by edge
set west_end [expr {$core_llx + $sram_width + $macro_halo}]
set east_end [expr {$core_urx - $sram_width - $macro_halo}]
set middle_y [expr {($core_lly + $core_ury) / 2}]
set front_bottom [lindex [macro_box *front_correction*] 1]
set back_top [lindex [macro_box *back_correction*] 3]
set stack_top [lindex [macro_box *bank0*] 3]
set_io_pin_constraint -pin_names [get_ports in_front_*] -region left:$middle_y-[expr {$front_bottom - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports in_back_*] -region left:[expr {$back_top + $macro_halo}]-$middle_y
set_io_pin_constraint -pin_names [get_ports out_front_*] -region right:[expr {$stack_top + $macro_halo}]-$core_ury
set_io_pin_constraint -pin_names [get_ports out_back_*] -region right:[lindex $lower_channel 1]-[lindex $lower_channel 3]
set_io_pin_constraint -pin_names [concat [get_ports s_axi_*] [get_ports irq]] \
    -region top:$west_end-[expr {2 * $centre_x - $west_end}]
set scan_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend scan_ports scan_en test_mode
set_io_pin_constraint -pin_names $scan_ports -region bottom:$west_end-$east_end
set_io_pin_constraint -pin_names $scan_ports -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
    -exclude top:[expr {$centre_x - 12}]-[expr {$centre_x + 12}]

# Swap flip-flops for their scan twins before the power grid
source flow/scan.tcl
scan_swap_flops

# Fence the SRAM capture flip-flops in front of the data pins
# SRAM read data arrives late in the cycle, so each output is captured by a flip-flop right at its
# pin. The fence is exclusive, so no other logic crowds the pins.
proc row_edge {y direction} {
    global core_lly row_height
    set rows [expr {($y - $core_lly) / $row_height}]
    set rows [expr {$direction eq "ceil" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
    return [expr {$core_lly + $rows * $row_height}]
}
proc capture_fence {pattern side} {
    global macro_halo capture_depth
    set sram [find_macro $pattern]
    set flops {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
                lappend flops [$load getInst]
            }
        }
    }
    lassign [macro_box $pattern] llx lly urx ury
    if {$side eq "south"} {
        set top [row_edge [expr {$lly - $macro_halo}] floor]
        set box [list $llx [expr {$top - $capture_depth}] $urx $top]
    } else {
        set bottom [row_edge [expr {$ury + $macro_halo}] ceil]
        set box [list $llx $bottom $urx [expr {$bottom + $capture_depth}]]
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set name "capture_[string map {. _} [$sram getName]]"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    $region setRegionType EXCLUSIVE
    foreach inst $flops { $region addInst $inst }
    puts [format "Floorplan: %d capture flip-flops of %s fenced at %s" [llength $flops] [$sram getName] $box]
}
capture_fence *front_correction* south
capture_fence *back_correction* north
capture_fence *bank0* south
capture_fence *bank1* north
capture_fence *bank2* south
capture_fence *bank3* north

# Hold the pixel input flip-flops at a set distance from their pins
source flow/input_registers.tcl
input_register_regions

# Keep the rest of the line-bank channels for the banks' drivers
# The row between the two fences of a channel gets a soft blockage, so that global placement leaves it
# to the buffers and drivers that legalization and repair put there. A partial blockage would be hard
# to the detailed placer.
foreach channel [list $lower_channel $upper_channel] {
    lassign $channel llx lly urx ury
    create_blockage -soft -region [list $llx [expr {[row_edge [expr {$lly + $macro_halo}] ceil] + $capture_depth}] \
        $urx [expr {[row_edge [expr {$ury - $macro_halo}] floor] - $capture_depth}]]
}

# Report and save
report_design_area
write_db $out_dir/rfe.odb
write_def $out_dir/rfe.def
