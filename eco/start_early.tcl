# Early-start event in spare cells, metal only

source flow/settings.tcl
source flow/report.tcl
source eco/metal_only.tcl
set_thread_count $::env(ECO_THREADS)
set out_dir $::env(ECO_DIR)
file mkdir $out_dir

# Read the routed release 2.1 design in both modes at both corners
set stage_database $build_dir/eco/rfe.odb
set stage_has_clock_tree 1
source flow/read_stage.tcl

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }

# Note every cell's master, place, orientation and status
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [note_cells]

# Find the functional sources
# The nets are those of the release 2.1 netlist, whose final DEF the make rule checks by its hash. Each
# is given with the master of its driver, which is checked too.
proc functional_net {name master meaning} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "net $name ($meaning) is missing" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
        error "net $name ($meaning) is not driven by $master"
    }
    puts "ECO: source $name, $meaning"
    return $net
}
proc register_pin {prefix pin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string equal -length [string length $prefix] $prefix [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] registers are named $prefix" }
    return [[lindex $found 0] findITerm $pin]
}
set idle_register [[register_pin {u_line_timer.idle$} Q] getInst]

# Take idle from the inverter on the register's output
# Synthesis keeps idle inverted, since it resets high and every flip-flop of the kit resets low.
set idle_net NULL
foreach iterm [[[$idle_register findITerm Q] getNet] getITerms] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        set idle_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$idle_net eq "NULL"} { error "no inverter on the idle register's output" }
set core_reset_net [[$idle_register findITerm RESET_B] getNet]
set line_start_low [functional_net _00763_ sg13g2_inv_1 "line start, low while a start is accepted, beside the line timer"]
set core_reset_high [functional_net _00952_ sg13g2_a21oi_1 "core reset as the AXI domain sees it, high in reset"]
set index_zero [functional_net _01274_ sg13g2_and2_1 "register index zero"]
puts "ECO: source [$idle_net getName], line timer idle; [$core_reset_net getName], core reset"

# Read the spare field's list of clusters with their places and clocks
set spare_clusters {}
set list_file [open $build_dir/place/spare_field.txt]
while {[gets $list_file line] >= 0} {
    if {[lindex $line 0] eq "cluster"} {
        dict set spare_clusters [lindex $line 1] [list [lindex $line 3] [lindex $line 4] [lindex $line 6]]
    }
}
close $list_file

# Take the free spare cell of a kind nearest a point, optionally in a cluster of a clock or a given cluster
# A cell is free while every input but the clock and scan pins is on a tie net of its cluster, or on the
# cluster's enable.
set used {}
proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc cell_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {CLK SCD SCE}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || !([string match *_tie*_net [$net getName]] || [string match spare_*_enable [$net getName]])} {
            return 0
        }
    }
    return 1
}
proc take_spare {kind near {clock ""} {cluster ""}} {
    lassign $near x y
    set best ""
    set best_distance 1e9
    dict for {name place} $::spare_clusters {
        lassign $place cluster_x cluster_y cluster_clock
        if {$clock ne "" && $cluster_clock ne $clock} { continue }
        if {$cluster ne "" && $name ne $cluster} { continue }
        set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
        if {$distance >= $best_distance} { continue }
        for {set index 0} {[set inst [$::block findInst ${name}_${kind}_$index]] ne "NULL"} {incr index} {
            if {![dict exists $::used ${name}_${kind}_$index] && [cell_is_free $inst]} {
                set best $inst
                set best_distance $distance
                break
            }
        }
    }
    if {$best eq ""} { error "no free spare $kind near $near" }
    dict set ::used [$best getName] [[$best getMaster] getName]
    return $best
}

# Moves of pins
# A spare pin may leave its tie net or its cluster's enable. A functional pin may leave its net only
# where it is listed here.
set movable_pins {
    {u_axi_registers.status\[3\]$_DFF_PP0_} D
    _26504_ B1
    _26550_ C1
}
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set name [$inst getName]
    set listed 0
    foreach {listed_name listed_pin} $::movable_pins {
        if {$listed_name eq $name && $listed_pin eq $pin} { set listed 1 }
    }
    set spare_input [expr {[string match spare_* $name] && $old ne "NULL" && ([string match *_tie*_net [$old getName]] \
        || [string match spare_*_enable [$old getName]])}]
    if {!$listed && !$spare_input} {
        error "$name/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}] and may not move"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    touch $old
    touch $net
    puts "ECO: $name/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}
proc drive {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    set net [odb::dbNet_create $::block $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
    touch $net
    puts "ECO: [$inst getName]/$pin drives $name"
    return $net
}
proc cluster_of {inst} {
    regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] {} cluster
    return $cluster
}
proc cluster_net {inst suffix} {
    [ord::get_db_block] findNet [cluster_of $inst]_$suffix
}

# Open a used cluster's clock gate for good
# Its enable leaves the first flip-flop for the cluster's tie-high net, so both flip-flops take every edge.
proc open_gate {register} {
    set cluster [cluster_of $register]
    set gate [$::block findInst ${cluster}_slgcp_0]
    if {[[[$gate findITerm GATE] getNet] getName] eq "${cluster}_enable"} {
        move_pin $gate GATE [$::block findNet ${cluster}_tiehi_0_net]
        dict set ::used [$gate getName] [[$gate getMaster] getName]
    }
}

global_route -start_incremental

# Build the early term and its toggle beside the line timer
set idle_place [pin_place [$idle_register findITerm Q]]
set toggle_register [take_spare sdfrbp $idle_place clk]
set early_cluster [cluster_of $toggle_register]
set last_register [take_spare sdfrbp $idle_place clk $early_cluster]
puts "ECO: early start in $early_cluster, toggle [$toggle_register getName], last value [$last_register getName]"
open_gate $toggle_register
set early_gate [take_spare nor2 $idle_place "" $early_cluster]
set early_inverter [take_spare inv $idle_place "" $early_cluster]
set rise_gate [take_spare nor2 $idle_place "" $early_cluster]
set toggle_gate [take_spare xor2 $idle_place "" $early_cluster]
set early [drive $early_gate Y ${early_cluster}_start_early]
set early_low [drive $early_inverter Y ${early_cluster}_start_early_low]
set rise [drive $rise_gate Y ${early_cluster}_start_early_rise]
set toggle_next [drive $toggle_gate X ${early_cluster}_start_early_toggle_next]
set toggle [drive $toggle_register Q ${early_cluster}_start_early_toggle]
set last [drive $last_register Q ${early_cluster}_start_early_last]
move_pin $early_gate A $line_start_low
move_pin $early_gate B $idle_net
move_pin $early_inverter A $early
move_pin $last_register D $early
move_pin $rise_gate A $early_low
move_pin $rise_gate B $last
move_pin $toggle_gate A $toggle
move_pin $toggle_gate B $rise
move_pin $toggle_register D $toggle_next
move_pin $toggle_register RESET_B $core_reset_net
move_pin $last_register RESET_B $core_reset_net

# Carry the toggle over three aclk stages next to the status register
set status_register [[register_pin {u_axi_registers.status\[3\]$} D] getInst]
set status_place [pin_place [$status_register findITerm D]]
set stage1 [take_spare sdfrbp $status_place aclk]
set stage2 [take_spare sdfrbp $status_place aclk [cluster_of $stage1]]
set stage3 [take_spare sdfrbp $status_place aclk]
foreach stage [list $stage1 $stage2 $stage3] { open_gate $stage }
puts "ECO: aclk stages [$stage1 getName], [$stage2 getName], [$stage3 getName]"
set stage1_out [drive $stage1 Q [cluster_of $stage1]_start_early_stage1]
set stage2_out [drive $stage2 Q [cluster_of $stage2]_start_early_stage2]
set stage3_low [drive $stage3 Q_N [cluster_of $stage3]_start_early_stage3_low]
move_pin $stage1 D $toggle
move_pin $stage2 D $stage1_out
move_pin $stage3 D $stage2_out

# Set the status bit on a change between stages 2 and 3 outside the core reset
# D = old next state | (stage2 ^ stage3) & core out of reset, as o21ai(stage2 xnor stage3, core reset, !old).
set status_d [$status_register findITerm D]
set status_old [$status_d getNet]
set edge_gate [take_spare xor2 $status_place]
set old_inverter [take_spare inv $status_place]
set status_gate [take_spare o21ai $status_place]
set edge_low [drive $edge_gate X [cluster_of $edge_gate]_start_early_edge_low]
set status_old_low [drive $old_inverter Y [cluster_of $old_inverter]_status_3_hold_low]
set status_next [drive $status_gate Y [cluster_of $status_gate]_status_3_next]
move_pin $edge_gate A $stage2_out
move_pin $edge_gate B $stage3_low
move_pin $old_inverter A $status_old
move_pin $status_gate A1 $edge_low
move_pin $status_gate A2 $core_reset_high
move_pin $status_gate B1 $status_old_low
move_pin $status_register D $status_next

# Read the version as 2: take the ID term out of bit 0 of the local registers' read value, add it to bit 1
# The term joins each bit where synthesis joined the other local registers, so that the read data stay
# equal to the RTL's for every state of the register file, the copies of the register index included.
set version_bit0 [[ord::get_db_block] findInst _26504_]
set version_bit1 [[ord::get_db_block] findInst _26550_]
foreach {inst master} [list $version_bit0 sg13g2_a21oi_1 $version_bit1 sg13g2_a221oi_1] {
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "a local read value gate is missing" }
}
if {[[$version_bit0 findITerm B1] getNet] ne $index_zero} { error "bit 0's ID term is not on [$index_zero getName]" }
set bit0_place [pin_place [$version_bit0 findITerm B1]]
set version_low [take_spare tielo $bit0_place]
move_pin $version_bit0 B1 [[$version_low findITerm L_LO] getNet]
set bit1_term [$version_bit1 findITerm C1]
set multiplexer [take_spare mux2 [pin_place $bit1_term]]
set bit1_next [drive $multiplexer X [cluster_of $multiplexer]_version_bit1]
move_pin $multiplexer A0 [$bit1_term getNet]
move_pin $multiplexer A1 [cluster_net $multiplexer tiehi_0_net]
move_pin $multiplexer S $index_zero
move_pin $version_bit1 C1 $bit1_next

# List the used spare cells
set used_file [open $out_dir/used_spares.txt w]
dict for {name master} $used {
    puts $used_file "$name $master"
    puts "ECO: used $name $master"
}
close $used_file
puts "ECO: [dict size $used] spare cells used"

# Route the touched nets again, check that no cell changed, save and time the layout
route_touched $touched $out_dir
check_cells $before
save_and_time start_early $out_dir

# Report the change's paths in every scene, to each used flip-flop and moved pin
set ends {}
foreach inst [list $toggle_register $last_register $stage1 $stage2 $stage3] {
    lappend ends [get_pins [$inst getName]/D]
}
lappend ends [get_pins [$status_register getName]/D]
foreach bit {0 1} {
    lappend ends [get_pins [[[register_pin "u_axi_registers.s_axi_rdata\\\[$bit\\\]\$" D] getInst] getName]/D]
}
set report $out_dir/start_early.rpt
file delete $report
foreach scene [sta::scenes] {
    set name [$scene name]
    foreach delay {max min} {
        foreach end $ends {
            set path [lindex [find_timing_paths -path_delay $delay -scene $name -to $end] 0]
            if {$path eq ""} {
                puts [format "early start scene %s %s unconstrained at %s" $name $delay [get_full_name $end]]
                continue
            }
            puts [format "early start scene %s %s slack %.3f at %s from %s" $name $delay [get_property $path slack] \
                [get_full_name $end] [get_full_name [get_property $path startpoint]]]
            report_checks -path_delay $delay -scene $name -to $end -fields {capacitance slew fanout} >> $report
        }
    }
}
