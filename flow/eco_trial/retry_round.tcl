# TRIAL: ONE ROUND OF THE RETRIED INCREMENTAL ROUTE (flow/eco_trial/retry.tcl)
# The nets of the pins that stopped an earlier round lose their wires; the global router
# then gives guides to every net, the guides of the nets that keep a wire are cleared, and
# the detailed router routes the rest with the kept wires in place.
#   RETRY_ODB   the ECO's hold-pass database (read)
#   RETRY_PINS  the pins of earlier rounds' DRT-1231, a line each
#   RETRY_OUT   the database written
#   RETRY_DRC   the router's violation report
#   RETRY_ACCESS  1 when the database holds pin access for every pin (flow/eco_trial/access.tcl),
#                 which the router then reads instead of computing its own for the nets it routes
read_db $::env(RETRY_ODB)
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] .. eco_common.tcl]
set block [ord::get_db_block]
set started [clock seconds]

set handle [open $::env(RETRY_PINS)]
set pins [split [string trim [read $handle]] "\n"]
close $handle
set removed 0
foreach pin $pins {
  if {$pin eq ""} continue
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set term [string range $pin [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { utl::error FLW 964 "no instance of pin $pin" }
  set net [[$inst findITerm $term] getNet]
  if {$net eq "NULL"} { utl::error FLW 965 "pin $pin has no net" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr removed }
}

set to_route [llength [eco_unrouted_nets]]
puts "RETRY wires removed at earlier rounds' pins: $removed; nets to route: $to_route"
if {$to_route == 0} {
  write_db $::env(RETRY_OUT)
  puts "RETRY round: 0 violations, 0 nets without wires, nothing to route"
  exit
}

global_route -verbose
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $net clearGuides
  incr kept
}
puts "RETRY nets that keep their wires and lose their guides: $kept"
set access_flag {}
if {[info exists ::env(RETRY_ACCESS)] && $::env(RETRY_ACCESS)} { set access_flag -no_pin_access }
detailed_route {*}$access_flag -output_drc $::env(RETRY_DRC) -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
set unrouted [llength [eco_unrouted_nets]]
write_db $::env(RETRY_OUT)
puts [format "RETRY round: %d violations, %d nets without wires, %.1f min" $violations $unrouted \
  [expr {([clock seconds] - $started) / 60.0}]]
