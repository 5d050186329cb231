# Spare field report

source flow/settings.tcl
source flow/scan.tcl
source flow/spares.tcl

# Plan's estimate of the field
# The specification estimates about 800 spare cells, in about 47 open-area clusters of 16 cells and the
# channel clusters. The rows are sampled every 5 um for the point farthest from a cluster.
set spare_plan_cells 800
set spare_plan_open_clusters 47
set spare_plan_open_size 16
set spare_sample_step 5.0
set design [expr {[info exists ::env(SPARE_DESIGN)] ? $::env(SPARE_DESIGN) : "$build_dir/eco/rfe.odb"}]
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "eco"}]
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$build_dir/place/spare_field.txt"}]
set report_file [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "$build_dir/final/spare_field.rpt"}]
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write a copy with one spare cell removed and another resized, when asked
# SPARE_FAULT_EDIT gives the cell to remove, the cell to resize and its new master.
if {[info exists ::env(SPARE_FAULT_COPY)]} {
    lassign $::env(SPARE_FAULT_EDIT) removed resized new_master
    set inst [$block findInst $removed]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set inst [$block findInst $resized]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $new_master]
    $inst setDoNotTouch $held
    write_db $::env(SPARE_FAULT_COPY)
    puts "Spare field: copy without $removed and with $resized as $new_master in $::env(SPARE_FAULT_COPY)"
    exit 0
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0
set failed_checks {}

proc say {line} {
    puts $line
    puts $::report $line
}

proc fail {name reason} {
    incr ::failures
    say "Spare field: FAIL $name $reason"
}

proc microns {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

# Run one check, counting it as failed where it fails a cell or cannot run
proc check {name body} {
    set before $::failures
    if {[dict size $::planned] == 0} {
        fail "check of $name" "could not run: no spare cell is listed"
    } elseif {[catch {uplevel 1 $body} message]} {
        fail "check of $name" "could not run: $message"
    }
    set count [expr {$::failures - $before}]
    if {$count > 0} { lappend ::failed_checks $name }
    say [format "check %-58s %s" $name [expr {$count > 0 ? "FAIL ($count)" : "pass"}]]
}

# Return the pin or port that drives a net through buffers, inverters and delay cells, with the inversions
proc traced_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list "port [$port getName]" $inversions] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master -> kind]} {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
        if {$kind eq "inv"} { set inversions [expr {!$inversions}] }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $inversions]
}

# Return 1 if a net reaches the scan input of a flip-flop or a scan output port
# The path may pass buffers, inverters, delay cells and the test_mode gate of a chain's end.
proc reaches_scan_path {net depth} {
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
        set inst [$iterm getInst]
        if {$depth >= 8 || ![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|and2)_} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_scan_path [$output getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Return the master of the cell that drives a net directly, or "-"
proc driver_master {net} {
    if {$net eq "NULL"} { return - }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return - }
    return [[[$driver getInst] getMaster] getName]
}

say "Spare field report"
say "design $design, stage $stage"
say "list $list_file"

# Read the placement stage's list
set clusters {}
set planned {}
set lines {}
if {[catch {open $list_file} file]} {
    fail "list" "cannot be read: $file"
} else {
    set lines [split [string trim [read $file]] "\n"]
    close $file
}
foreach line $lines {
    if {![regexp {^cluster (\S+) (open|channel) ([0-9.]+) ([0-9.]+) clock (\S+) cells (\S.*)$} $line -> \
            cluster kind x y clock cells]} {
        fail "list line" "cannot be read: $line"
        continue
    }
    set members {}
    foreach cell [split $cells ,] {
        lassign $cell name master
        lappend members $name $master
        dict set planned $name [list $cluster $master]
    }
    dict set clusters $cluster [dict create kind $kind x [expr {round($x * $dbu)}] y [expr {round($y * $dbu)}] \
        clock $clock members $members]
}
if {[dict size $clusters] == 0} { fail "list" "holds no cluster" }

# Read the list of spare cells that a change has used, one cell and its master a line
# A used cell may be wired to functional nets, so it is left out of the checks of ties and closed gates.
# It must still stand with its master in its place.
set used {}
if {$used_file ne ""} {
    say "used $used_file"
    set lines {}
    if {[catch {open $used_file} file]} {
        fail "used list" "cannot be read: $file"
    } else {
        set lines [split [string trim [read $file]] "\n"]
        close $file
        if {[llength $lines] == 0} { fail "used list" "holds no cell" }
    }
    foreach line $lines {
        if {![regexp {^(\S+) (\S+)$} [string trim $line] -> name master]} {
            fail "used list line" "cannot be read: $line"
        } elseif {![dict exists $planned $name]} {
            fail $name "is in the used list but not in the spare field's list"
        } elseif {[lindex [dict get $planned $name] 1] ne $master} {
            fail $name "is in the used list as $master, listed as [lindex [dict get $planned $name] 1]"
        } else {
            dict set used $name $master
        }
    }
}

# Find the spare cells of the layout by cluster
# A spare cell's name gives its cluster and function. Other cells named after a cluster, such as the
# buffers that the tree builder puts on a spare gate's clock, are only counted.
set layout_cells {}
set others {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_(open|channel)[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind function]} {
        if {[string match spare_* [$inst getName]]} { dict incr others [[$inst getMaster] getName] }
        continue
    }
    if {[regsub -all {^sg13g2_|_[0-9]+$} [[$inst getMaster] getName] {}] ne $function} {
        dict incr others [[$inst getMaster] getName]
        continue
    }
    dict lappend layout_cells $cluster $inst
}
foreach cluster [dict keys $layout_cells] {
    if {![dict exists $clusters $cluster]} { say "cluster $cluster is in the layout but not in the list" }
}

# Report each cluster with its place, clock domain and cells
# The clock is traced from the cluster's clock gate, or in a channel from its flip-flop.
say ""
say "Clusters"
say [format "%-16s %-8s %9s %9s %-6s %s" cluster kind x_um y_um clock cells]
set traced {}
dict for {cluster plan} $clusters {
    set insts [expr {[dict exists $layout_cells $cluster] ? [dict get $layout_cells $cluster] : {}}]
    set masters {}
    set xs {}
    set ys {}
    set clock_pin ""
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        dict incr masters [string range $master 7 end]
        lappend xs [[$inst getBBox] xMin]
        lappend ys [[$inst getBBox] yMin]
        if {[dict get $plan kind] eq "open" && [string match *slgcp* $master]} { set clock_pin [$inst findITerm CLK] }
        if {[dict get $plan kind] eq "channel" && [string match *sdfrbp* $master]} { set clock_pin [$inst findITerm CLK] }
    }
    set root ?
    if {$clock_pin ne "" && [catch {scan_clock_root $clock_pin} root]} {
        dict set traced $cluster [list ? $root]
        set root ?
    } else {
        dict set traced $cluster [list $root ""]
    }
    set place [expr {[llength $insts] ? [list [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::min {*}$ys]]] : {- -}}]
    say [format "%-16s %-8s %9s %9s %-6s %s" $cluster [dict get $plan kind] {*}$place $root \
        [join [lmap {master count} $masters {expr {$count > 1 ? "$master x$count" : $master}}] {, }]]
}

# Find the farthest point of any row from the nearest cluster
# Each row is sampled along its middle, and a distance is measured in a straight line to the box of a
# cluster's cells.
set boxes {}
dict for {cluster insts} $layout_cells {
    set llx [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
    set lly [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] yMin}]]
    set urx [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]
    set ury [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]]
    lappend boxes [list $cluster $llx $lly $urx $ury]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set step [expr {round($spare_sample_step * $dbu)}]
set farthest {-1 "" 0 0 ""}
set points 0
set rows 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    set nearby [lsort -integer -index 0 [lmap box $boxes {
        lassign $box cluster llx lly urx ury
        list [expr {max(0, $lly - $y, $y - $ury)}] $cluster $llx $urx
    }]]
    incr rows
    set x [$row_box xMin]
    while {1} {
        set inside 0
        foreach macro $macros {
            if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} { set inside 1 }
        }
        if {!$inside} {
            incr points
            set best ""
            foreach entry $nearby {
                lassign $entry dy cluster llx urx
                if {$best ne "" && $dy >= [lindex $best 0]} break
                set distance [expr {hypot(max(0, $llx - $x, $x - $urx), $dy)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cluster] }
            }
            if {$best ne "" && [lindex $best 0] > [lindex $farthest 0]} {
                set farthest [list {*}$best $x $y [$row getName]]
            }
        }
        if {$x >= [$row_box xMax]} break
        set x [expr {min($x + $step, [$row_box xMax])}]
    }
}
say ""
say "Reach"
if {$points == 0 || [lindex $farthest 1] eq ""} {
    fail "reach" "has no row point or no cluster to measure"
} else {
    lassign $farthest distance cluster x y row_name
    say [format "farthest row point %.1f um from %s, at (%s, %s) um in %s; %d rows, %d points every %.1f um" \
        [expr {$distance / $dbu}] $cluster [microns $x] [microns $y] $row_name $rows $points $spare_sample_step]
}

# Count the spare cells by master against the list and the settings' clusters
set kinds {open 0 channel 0}
set found_kinds {open 0 channel 0}
dict for {cluster plan} $clusters {
    dict incr kinds [dict get $plan kind]
    if {[dict exists $layout_cells $cluster]} { dict incr found_kinds [dict get $plan kind] }
}
set by_settings {}
foreach {kind cells} [list open $spare_open_cells channel $spare_channel_cells] {
    set names {}
    foreach {name count} $cells {
        for {set i 0} {$i < $count} {incr i} { lappend names $name }
    }
    foreach name [concat $names [spare_tie_masters $names]] {
        dict incr by_settings sg13g2_$name [dict get $kinds $kind]
    }
}
set by_list {}
dict for {name entry} $planned {
    dict incr by_list [lindex $entry 1]
}
set by_layout {}
dict for {cluster insts} $layout_cells {
    foreach inst $insts { dict incr by_layout [[$inst getMaster] getName] }
}
say ""
say "Cells by master"
say [format "%-18s %8s %8s %8s" master layout list settings]
set totals {0 0 0}
foreach master [lsort -unique [concat [dict keys $by_layout] [dict keys $by_list] [dict keys $by_settings]]] {
    set row [lmap counts [list $by_layout $by_list $by_settings] {
        expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}
    }]
    set totals [lmap total $totals value $row {expr {$total + $value}}]
    say [format "%-18s %8d %8d %8d" $master {*}$row]
}
say [format "%-18s %8d %8d %8d" total {*}$totals]
if {[dict size $others] > 0} {
    say "other cells named after a cluster: [join [lmap {master count} $others {list $master $count}] {, }]"
}
set layout_total [lindex $totals 0]
say [format "clusters: %d open-area and %d channel in the list, %d and %d in the layout" \
    [dict get $kinds open] [dict get $kinds channel] [dict get $found_kinds open] [dict get $found_kinds channel]]
say [format "estimate: about %d cells in about %d open-area clusters of %d and the channel clusters; layout: %d cells (%+.0f%%)" \
    $spare_plan_cells $spare_plan_open_clusters $spare_plan_open_size $layout_total \
    [expr {100.0 * ($layout_total - $spare_plan_cells) / $spare_plan_cells}]]

say ""
say "Checks"
if {$used_file ne ""} {
    say "[dict size $used] spare cells used by the change, left out of the checks of ties and closed gates"
}

# Check that every listed cell stands with its master in its place, kept from repair
# The cells of a cluster fill rows from its corner in the order of the list, open-area clusters up to
# the row width of the settings and channel clusters in one row. Flip-flops and clock gates are kept
# from repair only once the clock tree is built.
check "cells present, unresized, in place, dont_touch" {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    dict for {cluster plan} $clusters {
        set corner_x [dict get $plan x]
        set width [expr {[dict get $plan kind] eq "open" ? round($spare_row_width * $dbu) : 1e12}]
        set x $corner_x
        set y [dict get $plan y]
        foreach {name master} [dict get $plan members] {
            set cell_width [[[ord::get_db] findMaster $master] getWidth]
            if {$x > $corner_x && $x + $cell_width - $corner_x > $width} {
                set x $corner_x
                incr y $row_height
            }
            set place [list $x $y [spare_row_orient $y]]
            incr x $cell_width
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fail $name "is missing"
                continue
            }
            if {[[$inst getMaster] getName] ne $master} {
                fail $name "is [[$inst getMaster] getName], listed as $master (resized)"
            }
            set found [list {*}[$inst getLocation] [$inst getOrient]]
            if {$found ne $place || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
                fail $name [format "was moved to %s %s %s %s from %s %s %s FIRM" [microns [lindex $found 0]] \
                    [microns [lindex $found 1]] [lindex $found 2] [$inst getPlacementStatus] \
                    [microns [lindex $place 0]] [microns [lindex $place 1]] [lindex $place 2]]
            }
            set held_later [regexp {sdfrbp|slgcp} $master]
            if {![$inst isDoNotTouch] && !($held_later && $stage eq "place")} {
                fail $name "is not dont_touch"
            }
        }
    }
}

# Check that every functional input is tied, reset pins high and the others low
check "functional inputs on tie cells" {
    dict for {name entry} $planned {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [string match *tie* [lindex $entry 1]] || [dict exists $used $name]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SCD SCE GATE}} continue
            set wanted [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set master [driver_master [$iterm getNet]]
            if {$master ne $wanted} { fail $name "pin $pin is driven by $master, not by $wanted" }
        }
    }
}

# Check that every spare clock gate is held closed by its first flip-flop and shares the test enable of
# the other clock gates
# The test enable reaches the gates through buffers and inverters, so its source and polarity are
# compared rather than the net.
check "clock gates held closed, on the clock gates' test enable" {
    set votes {}
    set spare_gates {}
    foreach inst [$block getInsts] {
        if {![string match *slgcp* [[$inst getMaster] getName]]} continue
        set source [traced_source [[$inst findITerm SCE] getNet]]
        if {[dict exists $planned [$inst getName]]} {
            lappend spare_gates [list $inst $source]
        } elseif {![string match spare_* [$inst getName]]} {
            dict incr votes $source
        }
    }
    if {[dict size $votes] == 0} { error "no clock gate outside the spare field" }
    set enable [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    say "test enable of [dict get $votes $enable] clock gates: [lindex $enable 0], [lindex $enable 1] inversions"
    foreach entry $spare_gates {
        lassign $entry inst source
        set first [regsub {_slgcp_0$} [$inst getName] {_sdfrbp_0}]
        set net [[$inst findITerm GATE] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {![dict exists $used [$inst getName]]} {
            if {$driver eq "NULL" || [[$driver getInst] getName] ne $first || [[$driver getMTerm] getName] ne "Q"} {
                fail [$inst getName] "GATE is not driven by $first/Q"
            }
            if {[driver_master [[[$block findInst $first] findITerm D] getNet]] ne "sg13g2_tielo"} {
                fail [$inst getName] "the D pin of $first, which holds the gate closed, is not tied low"
            }
        }
        if {$source ne $enable} {
            fail [$inst getName] "SCE comes from [lindex $source 0] with [lindex $source 1] inversions, not from [lindex $enable 0]"
        }
    }
}

# Check that every spare flip-flop is on a scan chain
check "flip-flops on scan chains" {
    dict for {name entry} $planned {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match *sdfrbp* [lindex $entry 1]]} continue
        lassign [traced_source [[$inst findITerm SCD] getNet]] source
        if {![regexp {^port scan_in|/Q$} $source] || $source eq "$name/Q"} {
            fail $name "SCD is not driven by a chain ([expr {$source eq "" ? "no driver" : $source}])"
        }
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL" || ![reaches_scan_path $output 0]} {
            fail $name "Q feeds no scan input and no scan output"
        }
        lassign [traced_source [[$inst findITerm SCE] getNet]] source inversions
        if {$source ne "port scan_en" || $inversions} { fail $name "SCE is not on scan_en ($source)" }
    }
}

# Check that every cluster is clocked from clk or aclk as listed, its flip-flops through its own gate
check "clusters on the clk or aclk tree" {
    dict for {cluster plan} $clusters {
        lassign [dict get $traced $cluster] root message
        if {$root ni {clk aclk}} {
            fail $cluster "has no clock from clk or aclk ([expr {$message ne "" ? $message : "no clock pin"}])"
        } elseif {$root ne [dict get $plan clock]} {
            fail $cluster "is clocked from $root, listed on [dict get $plan clock]"
        }
        if {[dict get $plan kind] ne "open"} continue
        set members [dict get $plan members]
        set gate [lindex $members [expr {[lsearch $members sg13g2_slgcp*] - 1}]]
        foreach {name master} $members {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![string match *sdfrbp* $master]} continue
            set source [lindex [traced_source [[$inst findITerm CLK] getNet]] 0]
            if {$source ne "$gate/GCLK"} { fail $name "is clocked from $source, not by its cluster's gate" }
        }
    }
}

# Close with the verdict
say ""
if {$failures > 0} {
    say "Spare field: FAIL, $failures failures[expr {[llength $failed_checks] ? " in: [join $failed_checks {, }]" : ""}]"
    close $report
    exit 1
}
say "Spare field: PASS"
close $report
