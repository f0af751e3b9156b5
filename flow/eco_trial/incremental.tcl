# TRIAL: INCREMENTAL ROUTE OF THE ECO
# Not part of the flow: `make eco-trial` runs it on the ECO stage's hold-pass database, and
# the ECO's route pass still routes every net again (runs/eco-4.rst). It routes the nets that
# the ECO's edit passes left without wires and keeps every other wire, in rounds of sessions
# of their own (no database is read here):
#   flow/eco_trial/keep.py         copies the routed nets' shapes onto special wires;
#   flow/eco_trial/route_round.tcl routes the nets without wires against those shapes, and
#                                  restores the kept nets;
#   flow/eco_trial/check_round.tcl when the router counts no violation, checks every net
#                                  routed so far with every net regular, in windows around
#                                  them.
# A kept wire that blocks a new net's pin cannot move, so a violation may stay, and the router
# does not apply a kept wire's own end-of-line and corner rules. The next round then removes
# the wires of every net that the router's report or the check names, on both sides, and
# routes them again. Six rounds at most; if violations or open nets remain, this script
# fails. On route-8's ECO the check's count went 75, 22, 20, 11, 12 in rounds 2 to 6 (34 min),
# so it fails there.
#   INCR_ODB     the access database (flow/eco_trial/access.tcl; read)
#   INCR_OUT     the database written, with every net routed
#   INCR_PREFIX  path prefix of each round's databases and reports
#   ECO_THREADS  threads of each session
set threads $::env(ECO_THREADS)
set script_dir [file dirname [info script]]
set input $::env(INCR_ODB)
set report {}
set started [clock seconds]
# Every net routed in any round: the check covers them all.
set all_nets $::env(INCR_PREFIX)_nets.txt
file delete $all_nets
for {set round 1} {$round <= 6} {incr round} {
  set prefix $::env(INCR_PREFIX)_$round
  file delete ${prefix}_keep.odb ${prefix}.odb ${prefix}_drc.rpt ${prefix}_keep.log ${prefix}.log ${prefix}_nets.txt \
    ${prefix}_check.rpt ${prefix}_check.log
  exec openroad -python -exit -no_init -threads $threads $script_dir/keep.py $input ${prefix}_keep.odb {*}$report \
    |& tee ${prefix}_keep.log >@ stdout
  exec env ROUND_ODB=${prefix}_keep.odb ROUND_OUT=${prefix}.odb ROUND_DRC=${prefix}_drc.rpt ROUND_ITER=8 ROUND_NETS=${prefix}_nets.txt \
    openroad -exit -no_init -threads $threads $script_dir/route_round.tcl |& tee ${prefix}.log >@ stdout
  if {![file exists ${prefix}.odb]} { utl::error FLW 952 "round $round wrote no database" }
  set handle [open ${prefix}_nets.txt]
  set names [read $handle]
  close $handle
  set handle [open $all_nets a]
  puts -nonewline $handle $names
  close $handle
  # The router writes its report when it routes; a round with nothing to route has none.
  set violations 0
  if {[file exists ${prefix}_drc.rpt]} {
    set handle [open ${prefix}_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  set handle [open ${prefix}.log]
  set summary [read $handle]
  close $handle
  if {![regexp {ECO round: (\d+) nets routed, (\d+) violations, (\d+) nets without wires} $summary -> routed counted unrouted]} {
    utl::error FLW 953 "round $round left no summary line"
  }
  if {$counted != $violations} {
    utl::error FLW 954 "round $round: the router counted $counted violations, its report lists $violations"
  }
  puts [format "ECO incremental round %d: %d nets routed, %d violations, %d nets without wires, %.1f min" \
    $round $routed $violations $unrouted [expr {([clock seconds] - $started) / 60.0}]]
  set input ${prefix}.odb
  if {$violations > 0 || $unrouted > 0} {
    set report [list ${prefix}_drc.rpt]
    continue
  }
  exec env CHECK_ODB=${prefix}.odb CHECK_NETS=$all_nets CHECK_RPT=${prefix}_check.rpt \
    openroad -exit -no_init -threads $threads $script_dir/check_round.tcl |& tee ${prefix}_check.log >@ stdout
  set handle [open ${prefix}_check.log]
  set summary [read $handle]
  close $handle
  if {![regexp {ECO check: (\d+) windows, (\d+) markers, (\d+) of them on routed nets} $summary -> windows all violations]} {
    utl::error FLW 956 "the check of round $round left no summary line"
  }
  puts [format "ECO incremental round %d: check of %d windows, %d markers on the routed nets, %.1f min" \
    $round $windows $violations [expr {([clock seconds] - $started) / 60.0}]]
  if {$violations == 0} {
    file copy -force ${prefix}.odb $::env(INCR_OUT)
    puts [format "ECO incremental route: clean after %d rounds, %.1f min" $round [expr {([clock seconds] - $started) / 60.0}]]
    exit 0
  }
  set report [list ${prefix}_check.rpt]
}
utl::error FLW 955 "the incremental route left $violations violations and $unrouted nets without wires after six rounds"
