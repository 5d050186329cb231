# Picture of the routed block

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/final/rfe.def

# Show the cells and the signal wires over the die
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 1600 \
    -display_option {Layers/* false} \
    -display_option {Layers/Metal2 true} -display_option {Layers/Metal3 true} \
    -display_option {Layers/Metal4 true} -display_option {Layers/Metal5 true} \
    -display_option {Instances/* true} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/final/rfe_routed.png
