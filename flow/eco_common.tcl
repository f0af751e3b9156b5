# Signal nets with two pins or more and no wire.
proc eco_unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted $net
  }
  return $unrouted
}

# Pins over a design slew limit (ps) below Liberty's, each as {pin slew}. A design limit far
# above Liberty's then leaves Liberty's own in force again.
proc eco_slew_violators {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition 100000 [current_design]
  set violators {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      lappend violators [list $name $slew]
    }
  }
  return $violators
}
