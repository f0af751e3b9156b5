# deliberate test bug: a stage moves one spare NAND2 by two sites in the clock-tree
# database, so the spare check fails with "FAIL spares/location".
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/frl_decoder/base/4_cts.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set spare [$block findInst spare_g05_nand2_0]
if {$spare eq "NULL"} { utl::error FLW 745 "spare_g05_nand2_0 not found in $odb_file" }
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + 2 * $site_width}] $y
$spare setPlacementStatus FIRM
puts "spare_g05_nand2_0 moved by two sites"
write_db $odb_file
