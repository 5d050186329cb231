# Flow settings of the rfe block

# All stages
set design_top rfe_top
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
set cell_lib_slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_slow $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set func_sdc constraints/rfe_func.sdc
set thread_count 8
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set signal_layers Metal1-Metal5
set dont_use_cells {
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_dfrbpq_2
}

# Floorplan
set core_utilization 0.53
set core_aspect 1.5
set core_margin 20.0
set macro_halo 20.0
set line_bank_channel 70.0
set capture_depth 11.34
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Scan
set scan_chain_count 8
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Placement
set placement_density 0.60
set rc_script $platform_dir/setRC.tcl
