# Floorplan and scan check

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

set failures 0
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}

proc is_flop {inst} {
    global scan_twins
    expr {[[$inst getMaster] getName] in $scan_twins}
}

# Return the flip-flops that a net reaches, through buffers
proc flops_on {net} {
    set found {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[is_flop $inst]} {
            lappend found $inst
        } elseif {[regexp {_buf_} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[flops_on [$out getNet]] }
            }
        }
    }
    return $found
}

# Return the cell that drives a net, through buffers
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {_buf_} [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] ne "NULL"} {
            return [driver_of [[$inst findITerm A] getNet]]
        }
        return $inst
    }
    return NULL
}

proc srams {} {
    global sram_master
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match $sram_master* [[$inst getMaster] getName]]} continue
        set inst
    }
}

# Check the flow settings
puts "Flow settings"
check {abs($core_utilization - 0.53) < 1e-9} "starting utilization is 53% ($core_utilization)"
check {$core_aspect <= 1.5} "aspect at most 1.5 ($core_aspect)"
set frozen_width $core_width
set frozen_height $core_height
check {$macro_halo >= 20.0} "macro halo at least 20 um ($macro_halo)"
check {$signal_layers eq "Metal1-Metal5"} "signal layers Metal1 to Metal5 ($signal_layers)"
check {$scan_chain_count == 8} "eight scan chains ($scan_chain_count)"

# Check the floorplan against the synthesized cells
puts "Floorplan ($build_dir/floorplan/rfe.def)"
read_def $build_dir/floorplan/rfe.def
set block [ord::get_db_block]
set plain_of {}
foreach {plain scan} $scan_twins { dict set plain_of $scan $plain }
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $plain_of [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $plain_of [$master getName]]]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lassign [box_microns [$block getCoreArea]] core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set utilization [expr {$area / ($core_width * $core_height)}]
check {abs($utilization - 0.53) <= 0.01} [format "utilization of the synthesized cells %.3f" $utilization]
check {$core_width >= $core_height && $core_width / $core_height <= 1.5} \
    [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
check {abs($core_width - $frozen_width) < 0.005 && abs($core_height - $frozen_height) < 0.005} \
    [format "core is the frozen outline %.2f x %.2f um" $frozen_width $frozen_height]
odb::dbChip_destroy [[ord::get_db] getChip]

# Check the placed design
puts "Placement ($build_dir/place/rfe.def)"
read_def $build_dir/place/rfe.def
set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_llx die_lly die_urx die_ury
lassign [box_microns [$block getCoreArea]] core_llx core_lly core_urx core_ury

# Rotate one SRAM when asked, to see the check fail
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "rotate"} {
    set victim [lindex [srams] 0]
    puts "Rotating [$victim getName] to R180 as a planted fault"
    $victim setPlacementStatus PLACED
    $victim setOrient R180
    $victim setPlacementStatus FIRM
}

# Check each SRAM's place, grid, orientation and pin side
set sram_list [srams]
check {[llength $sram_list] == 6} "six SRAMs ([llength $sram_list])"
foreach sram $sram_list {
    set name [$sram getName]
    lassign [box_microns [$sram getBBox]] llx lly urx ury
    lassign [$sram getLocation] x y
    set orient [$sram getOrient]
    check {$llx >= $core_llx && $lly >= $core_lly && $urx <= $core_urx && $ury <= $core_ury} "$name inside the core"
    check {$x % 5 == 0 && $y % 5 == 0} "$name on the manufacturing grid"
    check {$orient in {R0 MX}} "$name placed R0 or MX ($orient)"
    check {[$sram getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed"

    # Pins lie on the bottom edge of the SRAM's own outline, so R0 faces south and MX north
    set flops {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend flops {*}[flops_on [$iterm getNet]]
    }
    set facing 0
    foreach flop $flops {
        lassign [box_microns [$flop getBBox]] fllx flly furx fury
        if {$orient eq "R0" && $fury <= $lly && $lly - $fury <= 2 * $macro_halo} { incr facing }
        if {$orient eq "MX" && $flly >= $ury && $flly - $ury <= 2 * $macro_halo} { incr facing }
    }
    check {[llength $flops] > 0 && $facing == [llength $flops]} \
        "$name pins face its $facing of [llength $flops] capture flip-flops"
}

# Check the halo around every SRAM
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_microns [$inst getBBox]] llx lly urx ury
    foreach sram $sram_list {
        lassign [box_microns [$sram getBBox]] sllx slly surx sury
        if {$urx > $sllx - $macro_halo && $llx < $surx + $macro_halo && $ury > $slly - $macro_halo && $lly < $sury + $macro_halo} {
            incr intruders
        }
    }
}
check {$intruders == 0} "no cell within $macro_halo um of an SRAM ($intruders)"

# Check the keep-outs of the channels and the capture fences
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
check {$soft >= 2} "soft blockages in both line-bank channels ($soft)"
set fences [lsearch -all -inline [lmap region [$block getRegions] {$region getName}] capture_*]
check {[llength $fences] == 6} "a capture fence for each SRAM ([llength $fences])"

# Check the pin sides
proc pin_side {port} {
    global die_llx die_lly die_urx die_ury
    lassign [box_microns [[lindex [$port getBPins] 0] getBBox]] llx lly urx ury
    if {$llx <= $die_llx + 0.01} { return west }
    if {$urx >= $die_urx - 0.01} { return east }
    if {$lly <= $die_lly + 0.01} { return south }
    if {$ury >= $die_ury - 0.01} { return north }
    return inside
}
set expected {in_* west out_* east s_axi_* north irq north scan_* south test_mode south
              clk north aclk north rst_n north aresetn north}
set wrong {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set side [pin_side $port]
    foreach {pattern edge} $expected {
        if {[string match $pattern [$port getName]]} {
            if {$side ne $edge} { lappend wrong "[$port getName] $side" }
            break
        }
    }
}
check {[llength $wrong] == 0} "port sides ([llength $wrong] wrong[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}])"
# Check every signal pin against the places of the released outline
source flow/pin_places.tcl
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "pin"} {
    lassign [lindex $frozen_pin_places 0] name layer x y width height
    puts "Moving the place of $name by 0.48 um in the table as a planted fault"
    lset frozen_pin_places 0 [list $name $layer [expr {$x + 0.48}] $y $width $height]
}
set moved {}
foreach place $frozen_pin_places {
    lassign $place name layer x y width height
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        lappend moved "$name missing"
        continue
    }
    set pin [lindex [$port getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lassign [box_microns $box] llx lly urx ury
    if {[[$box getTechLayer] getName] ne $layer || abs(($llx + $urx) / 2 - $x) > 0.001 || abs(($lly + $ury) / 2 - $y) > 0.001
        || abs($urx - $llx - $width) > 0.001 || abs($ury - $lly - $height) > 0.001} {
        lappend moved $name
    }
}
check {[llength $moved] == 0} "signal pins at the places of release 2.2 ([llength $moved] moved[expr {[llength $moved] ? ": [lrange $moved 0 4]" : ""}])"

set centre [expr {($die_llx + $die_urx) / 2}]
foreach name {clk aclk rst_n aresetn} {
    lassign [box_microns [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]] llx
    check {abs($llx - $centre) <= 50} [format "%s within 50 um of the north centre (%.1f)" $name [expr {$llx - $centre}]]
}

# Check the scan chains
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} { incr plain }
}
check {$plain == 0} "every flip-flop is a scan flip-flop ($plain left)"
set stitched 0
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]

    # Follow the port buffer and the test_mode gate back to the chain's end
    for {set step 0} {$step < 4 && $driver ne "NULL" && ![is_flop $driver]} {incr step} {
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver [driver_of [$input getNet]]
    }
    if {$driver ne "NULL" && [is_flop $driver]} { incr stitched }
}
check {$stitched == $scan_chain_count} "scan outputs driven by a chain's last flip-flop through its test_mode gate ($stitched)"
set chains [split [string trim [read [open $build_dir/place/scan_chains.txt]]] "\n"]
check {[llength $chains] == $scan_chain_count} "chains listed by the stitch ([llength $chains])"

# Check the layers of signal pins and supply pins
set high 0
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$port getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} { incr high }
            } elseif {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                incr high
            }
        }
    }
}
check {$high == 0} "signal pins on Metal1 to Metal5, supply pins on TopMetal1 ($high off)"
set top_metal 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal }
        }
    }
}
check {$top_metal == 0} "no supply wire on TopMetal2 ($top_metal)"

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: passed"
