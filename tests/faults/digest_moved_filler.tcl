# deliberate test bug: one filler cell of the hand-off database is moved one site to the
# right, as a rebuilt base that differs from the released one in a single filler, so the
# digest compare fails with "FAIL digest: 1 moved".
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/frl_decoder/eco/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
set filler [$block findInst [lindex [lsort $names] [expr {[llength $names] / 2}]]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$filler getLocation] x y
$filler setLocation [expr {$x + $site_width}] $y
puts "filler [$filler getName] ([[$filler getMaster] getName]) moved from $x $y to [$filler getLocation]"

# The file is removed before it is written, so that a link into another build is
# replaced rather than written through.
file delete $odb_file
write_db $odb_file
