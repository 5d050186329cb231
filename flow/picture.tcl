# Picture of the placed block

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/place/rfe.def

# Show cells, macros and placement blockages over the die
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 1600 \
    -display_option {Layers/* false} -display_option {Instances/* true} -display_option {Blockages/* true} \
    $build_dir/place/rfe_placed.png
