# Trial layout with one spare cell moved

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(TRIAL_DIR)/rfe.odb

# Move an unused spare gate one site to the east
set block [ord::get_db_block]
set inst [$block findInst spare_open39_nand2_1]
set site_width [[lindex [$block getRows] 0] getSpacing]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site_width}] $y
$inst setPlacementStatus FIRM
puts "ECO: [$inst getName] moved from $x $y to [lindex [$inst getLocation] 0] $y"

# Write the layout
set out_dir $::env(TRIAL_MOVED_DIR)
write_def $out_dir/rfe.def
