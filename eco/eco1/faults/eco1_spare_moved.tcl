# deliberate test bug: the ECO moves one used spare, the AO22 of group 13, by two sites, so
# the spare check fails with "FAIL spares/location" and the digest compare with
# "FAIL digest: 1 moved".
set odb_file $::env(FAULT_ODB)
read_db $odb_file
set block [ord::get_db_block]
set spare [$block findInst spare_g13_ao22_0]
if {$spare eq "NULL"} { utl::error FLW 747 "spare_g13_ao22_0 not found in $odb_file" }
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + 2 * $site_width}] $y
$spare setPlacementStatus FIRM
puts "spare_g13_ao22_0 moved by two sites"
file delete $odb_file
write_db $odb_file
