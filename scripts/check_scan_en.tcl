set failures 0
proc verdict {passed item detail} {
  global failures
  if {!$passed} { incr failures }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item $detail"
}

# SESSION
set odb_file [expr {[info exists ::env(SCAN_EN_ODB)] ? $::env(SCAN_EN_ODB) : ""}]
set spef_file [expr {[info exists ::env(SCAN_EN_SPEF)] ? $::env(SCAN_EN_SPEF) : ""}]
if {![file isfile $odb_file] || ![file isfile $spef_file]} {
  verdict 0 scan_en "needs existing SCAN_EN_ODB and SCAN_EN_SPEF"
  exit 1
}
set limit 320.0

# USED SPARES
# A used spare flop is a scan flop, so its SE pin must be reached.
source [file join [file dirname [info script]] spare_map.tcl]
if {[catch {spare_used_load flow/spare_map.tsv} used]} {
  verdict 0 scan_en/used_spares $used
  puts "SCAN EN CHECK FAIL: $failures items"
  exit 1
}

proc is_repeater {cell} {
  return [regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc input_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "input"} { lappend loads $pin }
  }
  return $loads
}

if {[catch {
  set ::env(FLOW_CORNER) slow
  source [file join [file dirname [info script]] .. flow libraries.tcl]
  read_db $odb_file
  set ::env(FRL_ROOT) [pwd]
  set ::clock_tree_built 1
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef_file
  puts "SCAN EN CHECK slow corner, shift mode, [file tail $odb_file], SPEF [file tail $spef_file] (ps)"

  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no scan_en port with a net"
  }
  set port_net [get_nets [[$bterm getNet] getName]]

  # TREE
  # Breadth first from the port through buffers and inverters; every other load ends a branch.
  set worst_slew [get_property [get_ports scan_en] slew_max]
  set worst_pin scan_en
  set depths [dict create]
  set kinds [dict create]
  set repeaters 0
  set series {}
  set pending [list [list $port_net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    set loads [input_loads $net]
    foreach pin [concat $loads [get_pins -of_objects $net -filter "direction == output"]] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin]" }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      if {[is_repeater $cell]} {
        incr repeaters
        set next [output_net $cell]
        set next_loads [input_loads $next]
        if {[llength $next_loads] == 1 && [is_repeater [get_cells -of_objects [lindex $next_loads 0]]]} {
          lappend series [get_full_name $cell]
        }
        lappend pending [list $next [expr {$depth + 1}]]
        continue
      }
      set kind [get_property $cell ref_name]/[get_property $pin lib_pin_name]
      dict incr kinds $kind
      if {[string match SDFH*/SE $kind]} { dict incr depths $depth }
    }
  }

  # SERIES CHAIN AT THE PORT
  set chain {}
  set net $port_net
  while {1} {
    set loads [input_loads $net]
    if {[llength $loads] != 1} break
    set cell [get_cells -of_objects [lindex $loads 0]]
    if {![is_repeater $cell]} break
    lappend chain "[get_full_name $cell] ([get_property $cell ref_name])"
    set net [output_net $cell]
  }
  set chain_text [expr {[llength $chain] ? [join $chain " > "] : "no repeater alone"}]
  verdict [expr {[llength $chain] <= 1}] scan_en/port_chain \
    "[llength $chain] repeaters in series at the port: $chain_text"
  puts "NOTE scan_en/series [llength $series] of $repeaters repeaters drive one repeater alone"

  # DEPTH
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![spare_is_unused [$inst getName]]} { incr flops }
  }
  if {[llength $used]} {
    puts "NOTE scan_en/used_spares [llength $used] in [spare_used_file], whose flops count as scan flops: [join [lsort $used] {, }]"
  }
  set reached [tcl::mathop::+ 0 {*}[dict values $depths]]
  verdict [expr {$reached == $flops && $flops > 0}] scan_en/reach "$reached of $flops scan flops' SE pins reached from the port"
  if {$reached} {
    set histogram [lmap depth [lsort -integer [dict keys $depths]] {format "%d:%d" $depth [dict get $depths $depth]}]
    puts "NOTE scan_en/depth repeaters from the port to an SE pin, max [tcl::mathfunc::max {*}[dict keys $depths]]; depth:pins [join $histogram { }]"
  }
  puts "NOTE scan_en/loads [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"

  # SLEW
  verdict [expr {$worst_slew <= $limit}] scan_en/slew [format "worst %.1f ps at %s, limit %.0f" $worst_slew $worst_pin $limit]
} message]} {
  verdict 0 scan_en "could not be measured: [lindex [split $message \n] 0]"
}

if {$failures} {
  puts "SCAN EN CHECK FAIL: $failures items"
  exit 1
}
puts "SCAN EN CHECK PASS"
