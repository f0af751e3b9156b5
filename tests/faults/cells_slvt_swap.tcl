# deliberate test bug: RVT and LVT cells of the placed database are swapped for their SLVT
# twins until SLVT makes up 30% of the cells, so the cell check fails with "FAIL cells/slvt".
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/frl_decoder/base/3_place.odb"}]
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]

set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} continue
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  } else {
    lappend candidates $inst $stem
  }
}

foreach {inst stem} $candidates {
  if {$slvt > 0.30 * $cells} break
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
write_db $odb_file
