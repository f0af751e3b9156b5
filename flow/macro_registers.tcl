# REGISTERS ON MACRO OUTPUTS
# A register that samples a macro output is moved to the centroid of its functional loads
# when global placement left it more than 30 um from them. Its D and QN nets pull it equally
# from opposite ends, and its gated clock holds it with the others at the macro, so its x1 QN
# drove up to 101 um to the drain's selection gates. The macro's read port drives that wire
# now (227 ps of slew at 500 fF, where SDFHx1 reaches 199 ps at 15 fF).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit [expr {30 * $units}]
set moved 0
set total 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} continue
  set from_macro 0
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set from_macro 1 }
  }
  if {!$from_macro} continue
  incr total

  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {!$loads} continue
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]
  lassign [$inst getLocation] x0 y0
  if {abs($x - $x0) + abs($y - $y0) <= $limit} continue
  $inst setLocation $x $y
  incr moved
}
if {!$total} {
  utl::error FLW 25 "no register on a macro output"
}
utl::info FLW 26 "moved $moved of $total registers on macro outputs to their loads"
