source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. scripts spare_map.tcl]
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
set unclocked_count 0
set unclocked {}
set other_warnings {}
set section ""
foreach line [split $report \n] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
    set section endpoints
  } elseif {[regexp {There (?:are|is) (\d+) unclocked register/latch pins?} $line -> count]} {
    set unclocked_count $count
    set section unclocked
  } elseif {[regexp {^Warning: There} $line]} {
    lappend other_warnings [string trim $line]
    set section other
  } elseif {$section eq "unclocked" && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend unclocked $pin
  }
}
if {$mode eq "shift"} {
  puts "NOTE unconstrained endpoints in shift mode are left to the early sign-off run ($unconstrained read here)"
} else {
  verdict "unconstrained/$mode" [expr {$unconstrained == 0 && ![llength $other_warnings]}] \
    "$unconstrained unconstrained endpoints [join $other_warnings {; }]"
}

# SPARE CLOCKS
# A spare flop or latch has its clock on its group's tie net, and OpenSTA lists such a pin
# as an unclocked register pin although the tie cell holds it at 0. Those pins are accepted,
# in the spare map's count of flops and latches; any other unclocked pin fails. Should
# OpenSTA list none of them, the spares on their tie nets are still held to the map.
set block [ord::get_db_block]
set tied {}
set untied {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d\d)_} [$inst getName] -> group] || ![[$inst getMaster] isSequential]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [$net getName] eq "spare_g${group}_tie0"} {
    lappend tied [$inst getName]/CLK
  } else {
    lappend untied [$inst getName]
  }
}
set others [lmap pin $unclocked {expr {$pin in $tied ? [continue] : $pin}}]
set seen [expr {[llength $unclocked] - [llength $others]}]
set spare_count [expr {[llength $tied] + [llength $untied]}]
set map_file [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : "build/flow/spare_map.tsv"}]
if {$spare_count == 0 && ![file exists $map_file]} {
  set map_detail "no spare flops or latches and no spare map"
  set map_agrees 1
} else {
  lassign [spare_map_agrees $map_file [llength $tied]] map_agrees map_detail
}
set detail "$unclocked_count unclocked register pins, $seen of them tied spare clocks"
if {[llength $unclocked] != $unclocked_count} { append detail ", [llength $unclocked] of them listed" }
if {[llength $others]} { append detail ", others [lrange $others 0 4]" }
append detail "; [llength $tied] spare flops and latches on their tie nets"
if {[llength $untied]} { append detail ", [llength $untied] not: [lrange $untied 0 4]" }
append detail "; $map_detail"
if {$mode ne "shift"} {
  verdict "unclocked/$mode" [expr {$map_agrees && ![llength $untied] && ![llength $others] &&
                                  [llength $unclocked] == $unclocked_count && $seen in [list 0 [llength $tied]]}] $detail
}

if {$mode ne "flow"} {
  if {$failures} { exit 1 }
  exit 0
}

# MACRO PLACEMENT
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
