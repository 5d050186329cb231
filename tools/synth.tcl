# Synthesis of the rfe block

set top $::env(TOP)
set out $::env(SYNTH_DIR)

# Read the slow corner, macros last
set_thread_count $::env(THREADS)
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
read_lef -library $::env(SRAM_LEF)

# Bar pads, fill, antenna diodes and test cells
# Scan flip-flops come from the swap after the floorplan, and slgcp is the only clock gate.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dlygate*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_dfrbpq_2
}

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its functional constraints
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SDC_FUNC)] $::env(SDC_FUNC)

# Bound the pixel-path stages, in synthesis alone
read_sdc $::env(SDC_STAGES)

# Build and report
synthesize -stages $out/stages
report_results
report_cell_usage
report_design_area
write_netlist $out/rfe_synth.v
