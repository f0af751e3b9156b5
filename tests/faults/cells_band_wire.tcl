# deliberate test bug: a signal net is routed on M7 down the middle host band of the routed
# database, so the M7 reserve check fails with "FAIL m7_reserve/wires".
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/frl_decoder/eco/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set m7 [[ord::get_db_tech] findLayer M7]

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set net [odb::dbNet_create $block fault_band_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $centre [expr {[$core yMin] + 2000}]
$encoder addPoint $centre [expr {[$core yMin] + 12000}]
$encoder end
write_db $odb_file
