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

# Apply the layout tool's own settings, options of the tree builder among them
set clock_tree_options {}
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }

# Ask for the SRAM clocks early
# SRAM read data arrives late in the cycle and the SRAM inputs need a long hold time, while the SRAM
# inputs come straight from flip-flops with setup to spare. The tree builder builds this latency as
# skew and then removes it from the pins.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == A_CLK"]
set_clock_latency [expr {-$sram_clock_advance}] $sram_clock_pins

# Build the trees of clk and aclk
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$clock_tree_options
set ::clock_tree_built 1
set block [ord::get_db_block]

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

# Repair setup, then hold with a margin
repair_design -slew_margin $slew_margin
add_stage_bounds -mode func
repair_timing -setup
remove_stage_bounds
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts $out_dir

# Save
write_db $out_dir/rfe.odb
write_def $out_dir/rfe.def
