# Worst slack of the routed netlist under one SDC

set sdc $::env(SLACK_SDC)
set corner $::env(SLACK_CORNER)
puts "Worst slack under $sdc at the $corner corner"

# Read the netlist and its parasitics
foreach library $::env(SLACK_LIBRARIES) { read_liberty $library }
read_verilog $::env(SLACK_NETLIST)
link_design rfe_top
read_spef $::env(SLACK_SPEF)

# Read the constraints
# The project's own constraints count the port budgets from the propagated clock tree, so they are read
# as on a routed design. The hand-off constraints must stand without that help.
if {$::env(SLACK_SOURCE) eq "project"} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $sdc
}

# Write the worst setup and hold slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set file [open $::env(SLACK_TABLE) w]
puts $file [format "setup %.4f\nhold %.4f" $setup $hold]
close $file
puts [format "Worst slack setup %.4f hold %.4f" $setup $hold]
