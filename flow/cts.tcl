# Clock tree of the rfe block

source flow/settings.tcl
source flow/report.tcl
set_thread_count $thread_count
set out_dir $build_dir/cts
file mkdir $out_dir

# Read the placed design in both modes at both corners
set stage_database $build_dir/place/rfe.odb
set stage_has_clock_tree 0
source flow/read_stage.tcl

# Apply the layout tool's own settings, options of the tree builder and the setup repair among them
set clock_tree_options {}
set setup_repair_options {}
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }

# Ask for the SRAM clocks early
# SRAM read data arrives late in the cycle and the SRAM inputs need a long hold time, while the SRAM
# inputs come straight from flip-flops with setup to spare. The tree builder builds this latency as
# skew and then removes it from the pins.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == A_CLK"]
set_clock_latency [expr {-$sram_clock_advance}] $sram_clock_pins

# Build the trees of clk and aclk, then join the spare clock gates to their leaves
source flow/spares.tcl
spare_gates_detach
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$clock_tree_options
set ::clock_tree_built 1
set block [ord::get_db_block]
spare_gates_attach

# Clock the pixel output registers ahead of the mean
# The east outputs run from their registers along the line-bank channel to the pins and have the
# least setup slack of any output, while their hold slack is several tenths of a nanosecond. The
# port budgets count from the mean clock arrival, so the registers of each leaf net are moved to a
# leaf buffer of their own, fed from higher up the tree, directly or through a second buffer. Of the
# nets, stage counts and sizes tried, the one that brings them closest to the mean less the advance
# is kept, unless it is more than the tolerance earlier. The tree builder can build the same advance
# from pin latencies, but it then built the whole clk tree with larger buffers, which cost 0.9 mW of
# clock power on the workload.
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}
estimate_parasitics -placement
set output_register_pins [port_register_clock_pins [get_ports out_*] slow]
set target [expr {[mean_clock_arrival clk slow] - $output_register_advance}]
set leaf_groups {}
foreach pin $output_register_pins {
    set iterm [$block findITerm [get_full_name $pin]]
    dict lappend leaf_groups [[$iterm getNet] getName] $iterm
}
set count 0
dict for {leaf_name iterms} $leaf_groups {
    set leaf_driver [[[$block findNet $leaf_name] getFirstOutput] getInst]
    set first_pin [get_pins [[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName]]

    # List the tree nets of the same sense above the leaf, nearest first
    set sources {}
    set inverted 0
    set inst $leaf_driver
    while {$inst ne "NULL" && [regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
        if {[regexp {_inv_} [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set net [[input_iterm $inst] getNet]
        if {!$inverted} { lappend sources $net }
        set driver [$net getFirstOutput]
        set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }

    # Move the registers to a new leaf buffer at their centre, with a lead buffer beside it
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set leaf [odb::dbInst_create $block [$leaf_driver getMaster] output_register_clock_$count]
    set lead [odb::dbInst_create $block [[ord::get_db] findMaster $clock_balance_buffer] output_register_lead_$count]
    set leaf_net [odb::dbNet_create $block output_register_clock_net_$count]
    set lead_net [odb::dbNet_create $block output_register_lead_net_$count]
    foreach inst [list $leaf $lead] {
        $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
        $inst setPlacementStatus PLACED
    }
    foreach net [list $leaf_net $lead_net] { $net setSigType CLOCK }
    [$leaf getFirstOutput] connect $leaf_net
    [$lead getFirstOutput] connect $lead_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $leaf_net
    }

    # Try each net further up, with one or two stages and each leaf size, until the target is reached
    set tries {}
    foreach source $sources {
        if {[llength [$source getITerms]] > $cts_cluster_size} continue
        foreach stages {1 2} {
            if {$stages == 1} {
                [input_iterm $leaf] connect $source
            } else {
                [input_iterm $lead] connect $source
                [input_iterm $leaf] connect $lead_net
            }
            foreach cell $output_register_buffers {
                $leaf swapMaster [[ord::get_db] findMaster $cell]
                estimate_parasitics -placement
                if {[get_property $first_pin slew_max] > $output_register_max_slew} continue
                lappend tries [list [clock_arrival $first_pin slow middle] $source $stages $cell]
            }
            foreach inst [list $leaf $lead] { [input_iterm $inst] disconnect }
        }
        if {[llength $tries] > 0 && [tcl::mathfunc::min {*}[lmap try $tries { lindex $try 0 }]] <= $target} break
    }
    if {[llength $tries] == 0} { error "no tree net above $leaf_name can feed its output registers" }

    # Keep the closest try that is not over the tolerance early, or else the latest
    set choice [lindex [lsort -real -decreasing -index 0 $tries] 0]
    foreach try [lsort -real -decreasing -index 0 $tries] {
        set arrival [lindex $try 0]
        if {$arrival < $target - $output_register_tolerance} break
        if {abs($arrival - $target) < abs([lindex $choice 0] - $target)} { set choice $try }
    }
    lassign $choice arrival source stages cell
    $leaf swapMaster [[ord::get_db] findMaster $cell]
    if {$stages == 1} {
        [input_iterm $leaf] connect $source
        odb::dbInst_destroy $lead
        odb::dbNet_destroy $lead_net
    } else {
        [input_iterm $lead] connect $source
        [input_iterm $leaf] connect $lead_net
    }
    puts [format "Clock tree: %d output registers of %s from %s through %d buffers (%s), at %.3f ns against %.3f" \
        [llength $iterms] $leaf_name [$source getName] $stages $cell $arrival $target]
    incr count
}
global_connect

# Pull far capture flip-flops back towards their SRAM data pins
# The placer can slide a capture flip-flop along its fence, up to the SRAM width from its pin, while
# the SRAM output drives at most 64 fF. Each one further along than the reach is moved back to it,
# and the legalization after repair puts it in a free place nearby. Flip-flops placed right under
# their pins crowded the mouth of the upper line-bank channel with their output wires. The moves come
# after the tree is built: made before it, they led the tree builder to 130 more clock buffers and
# 1.4 mW more clock power, for the gain of a few microns on nine flip-flops' clock wires.
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == output"]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSpacing]
set moved 0
foreach pin $sram_outputs {
    set iterm [$block findITerm [get_full_name $pin]]
    if {[$iterm getNet] eq "NULL"} continue
    set pin_x [lindex [$iterm getAvgXY] 1]
    foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} continue
        set shift [expr {[lindex [$load getAvgXY] 1] - $pin_x}]
        set excess [expr {abs($shift) - round($capture_reach * $dbu)}]
        if {$excess <= 0} continue
        set flop [$load getInst]
        lassign [$flop getLocation] x y
        set step [expr {int(ceil(double($excess) / $site)) * $site}]
        $flop setLocation [expr {$shift > 0 ? $x - $step : $x + $step}] $y
        incr moved
    }
}
puts "Clock tree: $moved capture flip-flops moved to within $capture_reach um of their SRAM pins"

# Delay the aclk tree to the clk tree
# The tree builder balances each clock alone, and the smaller aclk tree comes out several tenths
# of a nanosecond earlier. Every configuration read crosses between the two, so buffers go in at
# the aclk root until the mean arrivals of the registers match at the slow corner.
estimate_parasitics -placement
set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
set count 0
while {$lag > $clock_balance_step / 2} {
    if {$count == $clock_balance_limit} { error "aclk is still $lag ns ahead after $count buffers" }
    insert_buffer -net [get_nets aclk] -buffer_cell $clock_balance_buffer \
        -buffer_name aclk_balance_$count -net_name aclk_balance_net_$count
    estimate_parasitics -placement
    set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
    incr count
}
foreach corner {slow fast} {
    puts [format "Clock balance: %s mean arrival clk %.3f aclk %.3f ns, %d buffers at the aclk root" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival aclk $corner] $count]
}

# Report the SRAM clocks against the registers
foreach pin $sram_clock_pins {
    puts [format "SRAM clock: %s at %.3f ns slow, %.3f ns fast" [get_full_name $pin] \
        [clock_arrival $pin slow] [clock_arrival $pin fast]]
}

# Give every register a clock tree
# The tree builder can leave a clock of a few registers without a tree. Such a net gets buffers of
# its own, at most a cluster of loads on each.
foreach pin [all_registers -clock_pins] {
    regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    puts "Clock tree: [$net getName] drives [llength $loads] pins without a tree"
    for {set start 0} {$start < [llength $loads]} {incr start $cts_cluster_size} {
        insert_buffer -buffer_cell $clock_balance_buffer \
            -load_pins [lrange $loads $start [expr {$start + $cts_cluster_size - 1}]] \
            -buffer_name [$net getName]_tree_$start -net_name [$net getName]_tree_net_$start
    }
}

# Keep the spare flip-flops and clock gates from repair from here on
spare_field_hold

# Take the port budgets from the built tree
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc

# Propagate the clocks of both modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_scene slow
estimate_parasitics -placement
report_stage tree $out_dir
report_ports tree $out_dir

# Repair setup, then hold with a margin
repair_design -slew_margin $slew_margin
add_stage_bounds -mode func
repair_timing -setup {*}$setup_repair_options
remove_stage_bounds
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts $out_dir
report_ports cts $out_dir
report_sram_outputs cts $out_dir

# Save
write_db $out_dir/rfe.odb
write_def $out_dir/rfe.def
