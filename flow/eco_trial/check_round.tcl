# TRIAL: CHECK OF AN INCREMENTAL ROUTING ROUND (flow/eco_trial/incremental.tcl)
# The router checks the nets that it routes against the kept wires, but not the rules that
# belong to a kept wire's own edge: on route-8's ECO the second round ended with no violation
# counted, and the router's check of the same database with every net regular found
# end-of-line and corner spacing between kept and new wires on M3 and M4 (runs/eco-4.rst).
# This session reads a round's database, where every net is regular again, and runs the
# router's check in windows of 30 um that hold the nets routed in the rounds so far (the box
# of their pins), each window checked with 1 um more on each side. It reports the markers that name a routed net and lie inside their
# window, in the router's format, so that the next round routes those nets again.
#   CHECK_ODB   the round's database (read)
#   CHECK_NETS  the nets routed in the incremental route's rounds so far, a name a line
#   CHECK_RPT   the report written
read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] layers.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set started [clock seconds]

set handle [open $::env(CHECK_NETS)]
set routed {}
foreach name [split [string trim [read $handle]] "\n"] { if {$name ne ""} { dict set routed $name 1 } }
close $handle

# Windows that hold a routed net: the box of its pins' cells and ports, 2 um wider on each
# side (the rounds clear the guides of the nets that they keep).
set size [expr {30 * $units}]
set margin [expr {2 * $units}]
set windows {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 957 "routed net $name is not in the database" }
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  set x_low {}
  foreach box $boxes {
    if {$x_low eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
    } else {
      set x_low [expr {min($x_low, [$box xMin])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_high [expr {max($y_high, [$box yMax])}]
    }
  }
  if {$x_low eq ""} continue
  for {set x [expr {max(0, $x_low - $margin) / $size}]} {$x <= ($x_high + $margin) / $size} {incr x} {
    for {set y [expr {max(0, $y_low - $margin) / $size}]} {$y <= ($y_high + $margin) / $size} {incr y} {
      dict set windows [list $x $y] 1
    }
  }
}

set out [open $::env(CHECK_RPT) w]
set single [open [file rootname $::env(CHECK_RPT)]_single_net.rpt w]
set kept_markers 0
set single_markers 0
set all_markers 0
set part [file rootname $::env(CHECK_RPT)]_window.rpt
foreach window [lsort [dict keys $windows]] {
  lassign $window x y
  set x0 [expr {$x * $size}]
  set y0 [expr {$y * $size}]
  file delete $part
  drt::check_drc -box [list [expr {$x0 - $units}] [expr {$y0 - $units}] [expr {$x0 + $size + $units}] [expr {$y0 + $size + $units}]] \
    -output_file $part
  if {![file exists $part]} { utl::error FLW 958 "the check of window $window wrote no report" }
  set handle [open $part]
  set text [read $handle]
  close $handle
  set markers [regexp -all -line {^violation type:} $text]
  incr all_markers $markers
  set found 0
  foreach {- type srcs x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    incr found
    set cx [expr {($x1 + $x2) / 2.0 * $units}]
    set cy [expr {($y1 + $y2) / 2.0 * $units}]
    if {$cx < $x0 || $cx >= $x0 + $size || $cy < $y0 || $cy >= $y0 + $size} continue
    set names {}
    foreach src [split [string trim $srcs] " "] { if {[string match net:* $src]} { lappend names [string range $src 4 end] } }
    set on_routed 0
    foreach name $names { if {[dict exists $routed $name]} { set on_routed 1 } }
    if {!$on_routed} continue
    if {[llength [lsort -unique $names]] < 2} {
      puts $single "violation type: $type\n\tsrcs: $srcs\n\tbbox = ($x1, $y1) - ($x2, $y2) on Layer $layer"
      incr single_markers
      continue
    }
    puts $out "violation type: $type\n\tsrcs: $srcs\n\tbbox = ($x1, $y1) - ($x2, $y2) on Layer $layer"
    incr kept_markers
  }
  if {$found != $markers} { utl::error FLW 959 "window $window: $markers markers, $found of them read" }
}
close $out
close $single
file delete $part
puts [format "ECO check: %d windows, %d markers, %d of them on routed nets, %d of a routed net alone, %.1f min" \
  [dict size $windows] $all_markers $kept_markers $single_markers [expr {([clock seconds] - $started) / 60.0}]]
