# deliberate test bug: the clock pin of one functional scan flop is cut from its net in the
# placed database, so the flow check fails with "FAIL unclocked/func", while the spare
# flops' tied clock pins are still accepted.
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/frl_decoder/base/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
set flop [$block findInst [lindex [lsort $names] [expr {[llength $names] / 2}]]]
[$flop findITerm CLK] disconnect
puts "clock pin of [$flop getName] cut"
write_db $odb_file
