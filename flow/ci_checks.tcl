source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(CHECK_ODB)
set ::env(FRL_ROOT) [pwd]

# The SDC's warnings of objects that match nothing are read from this session's log by the
# make rule.
read_sdc $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
set failures 0
proc verdict {item passed detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# UNCONSTRAINED ENDPOINTS
# In shift mode OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so registers behind the gates read as unclocked; that mode is judged by the
# sign-off command's early run instead.
set setup_report [with_output_to_variable report { check_setup -verbose }]
set unconstrained 0
set other_warnings {}
foreach line [split $report \n] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {^Warning: There} $line]} {
    lappend other_warnings [string trim $line]
  }
}
if {$mode eq "shift"} {
  puts "NOTE unconstrained endpoints in shift mode are left to the early sign-off run ($unconstrained read here)"
} else {
  verdict "unconstrained/$mode" [expr {$unconstrained == 0 && ![llength $other_warnings]}] \
    "$unconstrained unconstrained endpoints [join $other_warnings {; }]"
}

if {$mode ne "flow"} {
  if {$failures} { exit 1 }
  exit 0
}

# MACRO PLACEMENT
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} { lappend illegal "[$inst getName]:not-fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName]:outside-core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend illegal "[$inst getName]:off-grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      lappend illegal "[$inst getName]:overlaps-[$other getName]"
    }
  }
}
set placement_report [with_output_to_variable report { catch { check_placement -verbose } placement_error }]
set placement_clean [expr {![info exists placement_error] || $placement_error eq ""}]
verdict "macro placement" [expr {![llength $illegal] && [llength $macros] == 9 && $placement_clean}] \
  "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 5] [expr {$placement_clean ? "" : "check_placement: $placement_error"}]"

# SUPPLY
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
verdict "supply pins" [expr {![llength $unconnected]}] "[llength $unconnected] supply pins on no net [lrange $unconnected 0 4]"
foreach net {VDD VSS} {
  set grid_error ""
  set grid_report [with_output_to_variable report { catch { check_power_grid -net $net } grid_error }]
  verdict "power grid/$net" [expr {$grid_error eq ""}] [string trim "$grid_error [lrange [split [string trim $report] \n] 0 3]"]
}

if {$failures} { exit 1 }
