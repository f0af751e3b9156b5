# TRIAL: ONE ROUND OF THE ECO'S INCREMENTAL ROUTE (flow/eco_trial/incremental.tcl)
# Routes the signal nets that have no wire and keeps every other wire as it is. The nets that
# have a wire are marked special for the router, which then neither re-routes them nor
# computes their pin access, and it reads their shapes, which flow/eco_trial/keep.py has
# copied onto special wires of the same nets, as fixed shapes. The router rewrites only its own nets, so each kept
# net's wire is copied before and restored after it, and the copy's data is compared.
# Pin access is read from the database (flow/eco_trial/access.tcl computed it with every
# net regular), since the router's own pin access with the kept nets special stops the writer.
#   ROUND_ODB   the database from flow/eco_trial/keep.py (read)
#   ROUND_OUT   the database written
#   ROUND_DRC   the router's violation report
#   ROUND_ITER  the router's last iteration
#   ROUND_NETS  the names of the nets routed, a line each (written)
read_db $::env(ROUND_ODB)
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] .. eco_common.tcl]
set block [ord::get_db_block]
set started [clock seconds]

set unrouted_nets [eco_unrouted_nets]
set to_route [llength $unrouted_nets]
set names [open $::env(ROUND_NETS) w]
foreach net $unrouted_nets { puts $names [$net getName] }
close $names
if {$to_route == 0} {
  puts "ECO round: 0 nets routed, 0 violations, 0 nets without wires, every net kept"
  write_db $::env(ROUND_OUT)
  exit
}

set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[llength [$net getSWires]] == 0} { utl::error FLW 950 "routed net [$net getName] has no copy of its shapes" }
  set copy [odb::dbWire_create $block]
  $copy append $wire
  lappend kept [list $net $copy [$wire length]]
  $net clearGuides
  $net setSpecial
}
puts "ECO round: [llength $kept] nets keep their wires, $to_route nets to route"

global_route -verbose
detailed_route -no_pin_access -output_drc $::env(ROUND_DRC) -droute_end_iter $::env(ROUND_ITER) -verbose 1
set violations [detailed_route_num_drvs]

set changed 0
foreach item $kept {
  lassign $item net copy data
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr changed }
  $copy attach $net
  if {[[$net getWire] length] != $data} { incr changed }
}
if {$changed > 0} { utl::error FLW 951 "$changed kept nets did not get their own wire back unchanged" }
set unrouted [llength [eco_unrouted_nets]]
puts [format "ECO round: %d nets routed, %d violations, %d nets without wires, %d nets kept unchanged, %.1f min" \
  $to_route $violations $unrouted [llength $kept] [expr {([clock seconds] - $started) / 60.0}]]
write_db $::env(ROUND_OUT)
