# Saved stage in both modes at both corners

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
read_liberty $cell_lib_fast
read_liberty $sram_lib_fast
read_db $stage_database
if {$stage_has_clock_tree} {
    set ::clock_tree_built 1
}
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
define_scene slow -mode func -liberty $slow_libraries
define_scene fast -mode func -liberty $fast_libraries
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene shift_fast -mode shift -liberty $fast_libraries

# Propagate the clocks of both modes once the trees exist
if {$stage_has_clock_tree} {
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}
set_scene slow
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
