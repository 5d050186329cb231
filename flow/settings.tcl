# Flow settings of the rfe block

# All stages
set design_top rfe_top
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
set cell_lib_slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# SRAM views with the output load limit in the library's unit
# The SRAM views give the limit of their data outputs as "6.4e-14", a value in farads in a library
# whose capacitive_load_unit is the picofarad, so the layout tool would hold every read data net to
# 6.4e-14 pF and its repair could not tell a short net from a long one. Each stage reads a copy in the
# build folder in which such a limit is written in picofarads, 0.064, the largest load of the
# views' own tables. Sign-off reads the kit's views.
proc sram_view {file} {
    set copy $::build_dir/libraries/[file tail $file]
    file mkdir [file dirname $copy]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set changed 0
    set start 0
    while {[regexp -indices -start $start {max_capacitance\s*:\s*"([0-9.]+[eE]-1[0-9])"\s*;} $text match value]} {
        set farads [string range $text {*}$value]
        set text [string replace $text {*}$match [format "max_capacitance : %.6g ;" [expr {$farads * 1e12}]]]
        set start [lindex $match 0]
        incr changed
    }
    if {$changed == 0} { error "no load limit in farads in $file" }
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    return $copy
}
set sram_lib_slow [sram_view $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set sram_lib_fast [sram_view $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
set slow_libraries [lmap file [list $cell_lib_slow $sram_lib_slow] {file rootname [file tail $file]}]
set fast_libraries [lmap file [list $cell_lib_fast $sram_lib_fast] {file rootname [file tail $file]}]
set func_sdc constraints/rfe_func.sdc
set shift_sdc constraints/rfe_shift.sdc
set stage_sdc constraints/rfe_synth_stages.sdc
# Threads of the layout stages, as make passes them
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set signal_layers Metal1-Metal5
set dont_use_cells {
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_dfrbpq_2
}

# Floorplan
# The outline was fixed at RTL freeze from 677,867 um2 of synthesized cells
# and 900,614 um2 of SRAM at 53% utilization and an aspect of 1.5.
set core_utilization 0.53
set core_aspect 1.5
set core_width 2113.44
set core_height 1409.94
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
# A capture flip-flop is kept within 100 um along the fence of its SRAM data pin, which holds the
# SRAM output load to about 26 fF on estimated wires, against the view's limit of 64 fF.
set placement_density 0.60
set capture_reach 100.0
set scan_enable_buffer sg13g2_buf_4
set rc_script $platform_dir/setRC.tcl

# Input registers
# The west inputs leave 6.944 - 5.4 = 1.544 ns at the flip-flop, which setup at the slow corner and hold
# at the fast corner share. For 0.10 ns of hold at the fast corner the path from the pin needs about
# 0.11 ns there. A plain sg13g2_buf_1 gives 0.065 ns with 300 um of wire, and more wire gains hold
# slowly: the edge at the flip-flop slows, which lengthens its setup time at the slow corner as well as
# the buffer's delay. Each input therefore drives one sg13g2_dlygate4sd2_1 at its pin, about 0.13 ns at
# the fast corner and 0.38 ns at the slow one with the flip-flop 150 um away, where the 11 fF of wire
# keeps the edge within 0.1 ns. Front and back inputs have the same buffer, wire and clock depth, so
# they share the distance. The band is two flip-flops wide.
set input_register_distance 150.0
set input_buffer_cell sg13g2_dlygate4sd2_1
set input_register_band 36.0

# Spare cells
# Open-area clusters stand on a grid of about 200 um, so that no open row lies much more than 150 um
# from one, and small clusters stand every 200 um along each line-bank channel, where the SRAM read
# data may drive only 64 fF. A tie cell drives at most eight pins, the library's fanout limit. A
# cluster's cells fill rows up to 30 um wide. The clock of an open-area cluster is the one that most
# of its 16 nearest flip-flops are on. No cluster stands within 120 um of a line-bank channel's mouth,
# where the capture and write data of the banks already crowd the routing.
set spare_pitch 200.0
set spare_open_cells {sdfrbp_1 2 slgcp_1 1 nand2_1 2 nor2_1 2 inv_2 2 buf_4 1 mux2_1 1 xor2_1 1 a21oi_1 1 o21ai_1 1}
set spare_channel_cells {sdfrbp_1 1 buf_4 1 nand2_1 1 nor2_1 1 inv_2 1}
set spare_tie_fanout 8
set spare_row_width 30.0
set spare_search_limit 400.0
set spare_vote_count 16
set spare_mouth_clear 120.0

# Clock tree
# The cell library limits every net to a fanout of 8, clock nets too. Hold into the SRAMs needs a
# margin of 0.1 ns. The SRAM clocks come 0.85 ns ahead of the registers, which covers the SRAMs'
# hold time of about 0.7 ns at the slow corner. The pixel output registers come 0.2 ns ahead of the
# mean, which takes about 0.1 ns of their hold slack at the fast corner. The pixel input registers
# come 0.03 ns ahead of the mean at the fast corner and about twice that at the slow one, for their
# hold at the fast corner, and the routed layout reads them 0.002 to 0.014 ns earlier still. The
# port registers' own leaf buffers keep the clock slew within 0.1 ns, like the leaves of the tree.
set cts_cluster_size 8
set cts_max_skew 0.10
set hold_margin 0.10
set sram_clock_advance 0.85
set output_register_advance 0.20
set output_register_tolerance 0.05
set input_register_advance 0.03
set input_register_tolerance 0.01
set port_register_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set port_register_lead_cells {sg13g2_buf_1 sg13g2_buf_4 sg13g2_dlygate4sd1_1}
set port_register_max_slew 0.10
set clock_balance_buffer sg13g2_buf_2
set clock_balance_step 0.10
set clock_balance_limit 20

# Spare clock branches
# Each spare clock gate is clocked from the nearest net of its clock's tree with room for a load, in
# hops of at most 140 um, each ending in a buffer, the last beside the gate. Legalization moves the
# buffers by a few microns, so no branch net runs more than 150 um. From the net's driver to the
# spare flip-flops the last buffer, the gate and the gated net's own buffer take about 0.32 ns at
# the slow corner, and each further hop about 0.2 ns. The last buffer may be a delay cell, whose
# extra delay at the slow corner is listed, so that nets high in the tree can serve. A net whose
# spare flip-flops would come more than 0.3 ns after the mean, or more than 0.15 ns before it with
# the longest delay, is not taken.
set spare_clock_reach 140.0
set spare_clock_buffer sg13g2_buf_1
set spare_clock_cells {sg13g2_buf_1 0.0 sg13g2_dlygate4sd1_1 0.12 sg13g2_dlygate4sd2_1 0.21 sg13g2_dlygate4sd3_1 0.49}
set spare_branch_delay 0.32
set spare_hop_delay 0.20
set spare_clock_early 0.15
set spare_clock_late 0.30

# Routing
# The global route keeps a share of each layer's tracks in reserve for the detailed router, more on
# the crowded lower layers. At the west mouth of the upper line-bank channel 30 to 40 gcell edges
# can end over that share by a track or two, all with free tracks, which the detailed router
# finishes without a violation. The stage stops beyond 60, well short of a floorplan that fails.
set global_route_adjustments {Metal1 0.8 Metal2 0.4 Metal3 0.3 Metal4 0.05 Metal5 0.05}
set global_route_overflow_limit 60
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules

# ECO
# On extracted wires the hold repair aims at a small margin, so that ends that meet narrowly do not
# fill the routed rows with buffers.
set eco_hold_margin 0.03

# Slew margin of repair
# Sign-off times the slow corner on wires extracted at maximum RC, where the slew at an SRAM input read
# 11% above the flow's own extraction. The SRAM view's input limit of 0.595 ns there is the tightest in
# the design, so repair keeps every slew 15% inside its limit.
set slew_margin 15
set sram_input_max_slew [expr {0.5952 * (100 - $slew_margin) / 100.0}]

# Pixel-path stage bounds during placement and repair
# The specification keeps the stage delays within 2 ns of each other, which the clock period alone does
# not ask for, and wire on a long stage adds up to 0.8 ns after synthesis. The bounds of synthesis are
# added while the placer weighs nets and while setup is repaired, and taken off again, so that every
# report and the saved stage see the functional constraints alone.
proc add_stage_bounds {args} {
    read_sdc {*}$args $::stage_sdc
}

proc remove_stage_bounds {} {
    unset_path_exceptions -from [all_registers] -to $::stage_inputs
}
