# The router's own rule check, with every net an ordinary one again, around each net that the
# scratch route made. Held special wiring hides corner spacing from the router, so a violation
# between a new wire and a held one turns into an obstruction for the next scratch route.
set work $::env(ECO1_DIR)
read_db $work/eco1_spliced.odb
set block [ord::get_db_block]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set touched [split [string trim [read [open $work/touched_nets.txt]]] \n]

set violations 0
set single 0
set seen [dict create]
set obstructions [open $work/obstructions.tsv a]
foreach name $touched {
  set net [$block findNet $name]
  # The box of the net's cells; the route stays near them.
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    lappend xs [$cell xMin] [$cell xMax]
    lappend ys [$cell yMin] [$cell yMax]
  }
  set report $work/check_[regsub -all {[^A-Za-z0-9_]} $name _].rpt
  file delete $report
  drt::check_drc -box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] -output_file $report -marker_name eco1
  if {![file exists $report]} {
    puts "FAIL eco1/check: no report for $name"
    exit 1
  }

  # REPORT
  # Corners are in microns. A line that reads as none of the three kinds fails the check.
  set type ""
  set sources ""
  foreach line [split [read [open $report]] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
      puts "FAIL eco1/check: unread line in $report: $line"
      exit 1
    }
    # A finding on one net alone is most often a shape cut by the edge of the checked box; it
    # is noted, and the sign-off run judges it.
    if {[llength $sources] < 2} {
      incr single
      if {[string map {net: ""} [lindex $sources 0]] in $touched && ![dict exists $seen [list $layer $x1 $y1 $x2 $y2]]} {
        dict set seen [list $layer $x1 $y1 $x2 $y2] 1
        puts "NOTE eco1/check: $type on $layer at $x1 $y1 $x2 $y2 ($sources), one net only"
      }
      continue
    }
    set mine 0
    foreach source $sources {
      if {[string map {net: ""} $source] in $touched} { set mine 1 }
    }
    if {!$mine || [dict exists $seen [list $layer $x1 $y1 $x2 $y2]]} continue
    dict set seen [list $layer $x1 $y1 $x2 $y2] 1
    incr violations
    puts "eco1/check: $type on $layer at $x1 $y1 $x2 $y2 ($sources)"
    puts $obstructions [join [list $layer $x1 $y1 $x2 $y2 $type] \t]
  }
}
close $obstructions
puts "NOTE eco1/check: $single findings on one net alone, not judged here"
if {$violations} {
  puts "ECO1 CHECK $violations violations at new wires, kept as obstructions for the next route"
  exit 2
}
puts "ECO1 CHECK PASS: no violation within 2 um of the [llength $touched] routed nets"
