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

# Build the trees of clk and aclk without the spare clock gates
source flow/spares.tcl
spare_gates_detach
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$clock_tree_options
set ::clock_tree_built 1
set block [ord::get_db_block]

# Give every register a clock tree
# The tree builder can leave a clock of a few registers without a tree, as it does the spare
# flip-flops behind their gates. Such a net gets buffers of its own, at most a cluster of loads on each.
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

# Move the registers of a port group to leaf buffers of their own, ahead of the mean
# The port budgets count from the mean clock arrival, so the group's registers on each leaf net are
# moved to a leaf buffer of their own at their centre, fed from a tree net of the same sense above
# the old leaf or from a lead net of the group, directly or through one or two lead buffers. Of the
# nets, stage counts, leaf sizes and first lead cells tried, the one that brings the registers
# closest to the mean less the advance in the given scene is kept, unless it is more than the
# tolerance earlier. Each new leaf loads the nets above it and delayed the leaves fitted before it
# by up to 0.025 ns at the fast corner, so every leaf is fitted a second time once all are in place.
# The tree builder can build the same advance from pin latencies, but it then built the whole clk
# tree with larger buffers, which cost 0.9 mW of clock power on the workload.
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc port_register_leaves {name pins scene advance tolerance} {
    set block [ord::get_db_block]
    set leaf_groups {}
    foreach pin $pins {
        set iterm [$block findITerm [get_full_name $pin]]
        dict lappend leaf_groups [[$iterm getNet] getName] $iterm
    }

    # Move each leaf net's registers to a new leaf buffer at their centre
    set leaves {}
    set count 0
    dict for {leaf_name iterms} $leaf_groups {
        set leaf_driver [[[$block findNet $leaf_name] getFirstOutput] getInst]

        # List the tree nets of the same sense above the old leaf, nearest first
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

        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set leaf [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_clock_$count]
        set leaf_net [odb::dbNet_create $block ${name}_clock_net_$count]
        $leaf_net setSigType CLOCK
        $leaf setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
        $leaf setPlacementStatus PLACED
        [$leaf getFirstOutput] connect $leaf_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        set first_pin [get_pins [[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName]]
        lappend leaves [list $leaf $first_pin $sources [llength $iterms] $leaf_name]
        incr count
    }

    # Fit every leaf, then every leaf again with all the others in place
    foreach pass {1 2} {
        estimate_parasitics -placement
        set target [expr {[mean_clock_arrival clk $scene] - $advance}]
        foreach entry $leaves {
            lassign $entry leaf first_pin sources size leaf_name
            lassign [port_register_fit $name $pass $leaf $first_pin $sources $scene $target $tolerance] arrival source stages
            if {$pass == 2} {
                puts [format "Clock tree: %d %s registers of %s from %s through %d buffers (%s), at %.3f ns against %.3f %s" \
                    $size $name $leaf_name [$source getName] $stages [[$leaf getMaster] getName] $arrival $target $scene]
            }
        }
    }
}

# Feed a leaf buffer from the source net, stage count, leaf size and first lead cell that come nearest the target
# The lead nets of the group's other leaves come first among the sources, since they add no load to the tree.
proc port_register_fit {name pass leaf first_pin sources scene target tolerance} {
    global cts_cluster_size clock_balance_buffer port_register_buffers port_register_lead_cells port_register_max_slew
    set block [ord::get_db_block]

    # Take the leaf off its source, removing the lead buffers that feed nothing else
    set net [[input_iterm $leaf] getNet]
    [input_iterm $leaf] disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match ${name}_clock_*_lead_* [$driver getName]]} break
        set upstream [[input_iterm $driver] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
    set shared {}
    foreach inst [$block getInsts] {
        if {[string match ${name}_clock_*_lead_* [$inst getName]] && ![string match [$leaf getName]_lead_* [$inst getName]]} {
            lappend shared [[$inst getFirstOutput] getNet]
        }
    }
    set sources [concat $shared $sources]

    # Put two lead buffers beside the leaf
    set leads {}
    foreach stage {0 1} {
        set lead [odb::dbInst_create $block [[ord::get_db] findMaster $clock_balance_buffer] [$leaf getName]_lead_${pass}_$stage]
        set lead_net [odb::dbNet_create $block [$leaf getName]_lead_net_${pass}_$stage]
        $lead_net setSigType CLOCK
        $lead setLocation {*}[$leaf getLocation]
        $lead setPlacementStatus PLACED
        [$lead getFirstOutput] connect $lead_net
        lappend leads $lead
    }

    # Try each net further up, with one to three stages, each leaf size and first lead, until the target is reached
    set tries {}
    foreach source $sources {
        if {[llength [$source getITerms]] > $cts_cluster_size} continue
        foreach stages {1 2 3} {
            set chain [concat [lrange $leads 0 [expr {$stages - 2}]] $leaf]
            set net $source
            foreach inst $chain {
                [input_iterm $inst] connect $net
                set net [[$inst getFirstOutput] getNet]
            }
            set lead_cells [expr {$stages > 1 ? [concat $clock_balance_buffer $port_register_lead_cells] : $clock_balance_buffer}]
            foreach lead_cell $lead_cells {
                [lindex $leads 0] swapMaster [[ord::get_db] findMaster $lead_cell]
                foreach cell $port_register_buffers {
                    $leaf swapMaster [[ord::get_db] findMaster $cell]
                    estimate_parasitics -placement
                    if {[get_property $first_pin slew_max] > $port_register_max_slew} continue
                    lappend tries [list [clock_arrival $first_pin $scene middle] $source $stages $cell $lead_cell]
                }
            }
            foreach inst $chain { [input_iterm $inst] disconnect }
        }
        if {[llength $tries] > 0 && [tcl::mathfunc::min {*}[lmap try $tries { lindex $try 0 }]] <= $target} break
    }
    if {[llength $tries] == 0} { error "no tree net can feed [$leaf getName]" }

    # Keep the closest try that is not over the tolerance early, or else the latest
    set choice [lindex [lsort -real -decreasing -index 0 $tries] 0]
    foreach try [lsort -real -decreasing -index 0 $tries] {
        if {[lindex $try 0] < $target - $tolerance} break
        if {abs([lindex $try 0] - $target) < abs([lindex $choice 0] - $target)} { set choice $try }
    }
    lassign $choice arrival source stages cell lead_cell
    $leaf swapMaster [[ord::get_db] findMaster $cell]
    [lindex $leads 0] swapMaster [[ord::get_db] findMaster $lead_cell]
    set net $source
    foreach inst [concat [lrange $leads 0 [expr {$stages - 2}]] $leaf] {
        [input_iterm $inst] connect $net
        set net [[$inst getFirstOutput] getNet]
    }
    foreach lead [lrange $leads [expr {$stages - 1}] end] {
        set lead_net [[$lead getFirstOutput] getNet]
        odb::dbInst_destroy $lead
        odb::dbNet_destroy $lead_net
    }
    return [list $arrival $source $stages]
}

# Clock the pixel output registers ahead of the mean
# The east outputs run from their registers along the line-bank channel to the pins and have the
# least setup slack of any output, while their hold slack is several tenths of a nanosecond.
estimate_parasitics -placement
port_register_leaves output_register [port_register_clock_pins [get_ports out_*] slow] slow \
    $output_register_advance $output_register_tolerance

# Clock the pixel input registers ahead of the mean at the fast corner
# Hold at the fast corner binds the inputs, and the tree builder left their registers anywhere from
# 0.05 ns before to 0.02 ns after the mean there.
port_register_leaves input_register [port_register_clock_pins [get_ports in_*] slow] fast \
    $input_register_advance $input_register_tolerance
global_connect

# Clock the spare gates from the tree through branches of their own
spare_gates_branch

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
