# deliberate test bug: a stage removes one spare XOR2 from the clock-tree database, so the
# spare check fails with "FAIL spares/present".
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/frl_decoder/base/4_cts.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set spare [$block findInst spare_g12_xor2_0]
if {$spare eq "NULL"} { utl::error FLW 746 "spare_g12_xor2_0 not found in $odb_file" }
set tie_net [$block findNet spare_g12_tie0]
$tie_net setDoNotTouch 0
$spare setDoNotTouch 0
odb::dbInst_destroy $spare
$tie_net setDoNotTouch 1
puts "spare_g12_xor2_0 removed"
write_db $odb_file
