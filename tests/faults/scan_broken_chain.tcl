# deliberate test bug: one scan flop's SI is taken off its chain and tied back to the flop's
# own QN, as before stitching, so the scan check fails with "FAIL chains" and the shift
# simulation with "SCAN FAIL".
set odb_file [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "build/flow/results/asap7/frl_decoder/base/4_cts.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
set flop [$block findInst [lindex [lsort $names] [expr {[llength $names] / 2}]]]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm QN] getNet]
puts "scan input of [$flop getName] tied to its own QN"
write_db $odb_file
