# TRIAL: THE ECO'S INCREMENTAL ROUTE IN THE ROUTER'S OWN WAY, AGAIN AFTER DRT-1231
# Not part of the flow (runs/eco-5.rst). The router routes the nets that the ECO's edit
# passes left without wires and keeps the other wires as regular nets, which it may tear up
# and route again. A kept net whose pin the router did not give an access point stops it
# with DRT-1231; each such net then loses its wire too, and the route starts again from the
# same database, in a session of its own (flow/eco_trial/retry_round.tcl), four times at
# most. The script fails unless a round ends with no violation and no net without a wire.
#   RETRY_ODB     the ECO's hold-pass database (read)
#   RETRY_OUT     the database written
#   RETRY_PREFIX  path prefix of each round's logs, databases and reports
#   ECO_THREADS   threads of each session
#   RETRY_ACCESS  1 when RETRY_ODB holds pin access for every pin (flow/eco_trial/access.tcl)
set script_dir [file dirname [info script]]
set prefix $::env(RETRY_PREFIX)
set started [clock seconds]
set pins {}
for {set round 1} {$round <= 4} {incr round} {
  set log ${prefix}_$round.log
  file delete ${prefix}_$round.odb ${prefix}_$round.log ${prefix}_${round}_drc.rpt
  set handle [open ${prefix}_${round}_pins.txt w]
  foreach pin $pins { puts $handle $pin }
  close $handle
  set round_start [clock seconds]
  catch {
    exec env RETRY_ACCESS=[expr {[info exists ::env(RETRY_ACCESS)] ? $::env(RETRY_ACCESS) : 0}] RETRY_ODB=$::env(RETRY_ODB) RETRY_PINS=${prefix}_${round}_pins.txt RETRY_OUT=${prefix}_$round.odb \
      RETRY_DRC=${prefix}_${round}_drc.rpt openroad -exit -no_init -threads $::env(ECO_THREADS) \
      $script_dir/retry_round.tcl |& tee $log >@ stdout
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set minutes [expr {([clock seconds] - $round_start) / 60.0}]
  if {[regexp {RETRY round: (\d+) violations, (\d+) nets without wires} $text -> violations unrouted]} {
    puts [format "RETRY round %d: %d violations, %d nets without wires, %.1f min" $round $violations $unrouted $minutes]
    if {$violations > 0 || $unrouted > 0 || ![file exists ${prefix}_$round.odb]} {
      utl::error FLW 962 "round $round ended with $violations violations and $unrouted nets without wires"
    }
    file copy -force ${prefix}_$round.odb $::env(RETRY_OUT)
    puts [format "RETRY routed in %d rounds, %.1f min" $round [expr {([clock seconds] - $started) / 60.0}]]
    exit
  }
  set new [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $new] == 0} { utl::error FLW 961 "round $round stopped without a summary and without DRT-1231, see $log" }
  foreach {line pin} $new { lappend pins $pin }
  puts [format "RETRY round %d stopped after %.1f min with DRT-1231 on %d pins: %s" $round $minutes \
    [expr {[llength $new] / 2}] [join [lmap {line pin} $new {set pin}] { }]]
}
utl::error FLW 963 "four rounds stopped with DRT-1231"
