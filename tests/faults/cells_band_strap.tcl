# deliberate test bug: an M7 supply strap is drawn down the middle host band of the routed
# database, so the M7 reserve check fails with "FAIL m7_reserve/straps".
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/frl_decoder/eco/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set half_width [expr {round(0.272 * $units)}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [expr {$centre - $half_width}] [$core yMin] [expr {$centre + $half_width}] [$core yMax] STRIPE
write_db $odb_file
