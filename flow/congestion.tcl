# Congestion of the placed block

source flow/settings.tcl
set_thread_count $thread_count
set out_dir $build_dir/place

# Read the placed design
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
read_db $out_dir/rfe.odb

# Route globally without saving, to judge the floorplan
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
