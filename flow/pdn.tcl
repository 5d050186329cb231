# Power grid of the rfe block

source flow/settings.tcl
set_thread_count $thread_count
set out_dir $build_dir/pdn
file mkdir $out_dir

# Read the floorplan
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
read_db $build_dir/floorplan/rfe.odb

# Connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the block's supply pins on TopMetal1
# The rows get no Metal5 stripes. Lying parallel to the rails, they cut the rails' via stacks to
# TopMetal1 (PDN-0179), so Metal5 carries only the ring and the straps over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 stripes
# The stripes are 15 um apart so that each of the VDD! and VDDARRAY! pin groups gets at least two of
# its own in either orientation. The grid's halo is half the placement halo, so that the first rail
# beyond the cut rows still gets its vias from the core grid (PDN-0257).
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -halo [list [expr {$macro_halo / 2}] [expr {$macro_halo / 2}]]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -spacing 5.5 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build and check
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $out_dir/rfe.odb
write_def $out_dir/rfe.def
