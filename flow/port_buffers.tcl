# PORT BUFFERS AT THEIR PINS
# buffer_ports adds a buffer between each port and its logic, but a buffer on a two-pin
# chain has the same wire length anywhere between its pin and its logic, so the placer
# left most of them far inside the core (172 of 198 more than 50 um from their pin in
# route-5, up to 242 um; runs/place-8.rst). The port's wire then lies outside the buffer: an input's driver
# at the top sees it, and an output's buffer drives it. Each buffer is moved to its pin,
# 1 um inside the core, ahead of repair_design, which then buffers the wire inside the block,
# and the detailed placer legalizes it there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
  set box [$bterm getBBox]
  set x [expr {min([$core xMax] - $units, max([$core xMin] + $units, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {min([$core yMax] - $units, max([$core yMin] + $units, ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 730 "$moved port buffers moved to their pins"
