# Slack of every endpoint fed by a net that the ECO taps, cuts or routes again, before the
# ECO on the rebuilt base or after it on eco1, at one corner in one mode. Before the ECO each
# net's added load is estimated from the new pins and a wire to the nearest existing pin, and
# put on the net to measure the delay that it adds.
set corner $::env(FLOW_CORNER)
set mode $::env(SLACK_MODE)
set odb_file $::env(SLACK_ODB)
set spef_file $::env(SLACK_SPEF)
set out_file $::env(SLACK_OUT)
set estimate [expr {[info exists ::env(SLACK_ESTIMATE)] && $::env(SLACK_ESTIMATE)}]

# The kit's signal wire capacitance, fF per um.
set wire_capacitance 0.173

source flow/libraries.tcl
read_db $odb_file
set ::env(FRL_ROOT) [pwd]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set block [ord::get_db_block]

# NETS AND ADDED PINS
# The connections as the edit made them, with the nets that it chose by rule.
set added [dict create]
set channel [open $::env(SLACK_CONNECTIONS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] inst_name pin net_name
  if {[string match eco1_* $net_name]} continue
  dict lappend added $net_name [list $inst_name $pin]
}
close $channel
set nets {}
set channel [open $::env(SLACK_NETS)]
while {[gets $channel name] >= 0} {
  if {$name ne "" && ![string match eco1_* $name] && ![string match spare_g*_tie* $name]} { lappend nets $name }
}
close $channel

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Endpoints fed by the net: the register and macro input pins and output ports reached from
# its loads through logic, and for a clock net the data pins of its registers and the
# endpoints that their outputs feed. Each endpoint's slack is its worst over every path that
# ends there.
proc net_endpoints {net} {
  set endpoints {}
  set queue {}
  set seen [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      foreach data [$inst getITerms] {
        if {[$data isInputSignal] && [[$data getMTerm] getName] ne "CLK" && [$data getNet] ne "NULL"} { lappend endpoints [get_pins [pin_name $data]] }
        if {[$data isOutputSignal] && [$data getNet] ne "NULL"} { lappend queue [$data getNet] }
      }
    } else {
      lappend queue $net
      break
    }
  }
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend endpoints [get_ports [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend endpoints [get_pins [pin_name $iterm]]
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $endpoints
}

proc load_arrival {pin kind} {
  set latest -1e9
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${kind}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} { set latest [expr {max($latest, $value)}] }
  }
  return $latest
}

proc worst {endpoints kind} {
  set slack ""
  set count 0
  foreach pin $endpoints {
    set value [get_property $pin slack_$kind]
    if {![string is double -strict $value] || abs($value) > 1e6} continue
    incr count
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return [list $slack $count]
}

set kind [expr {$corner eq "slow" ? "max" : "min"}]
set channel [open $out_file w]
puts $channel [join {net corner mode check endpoints slack added_fF added_ps} \t]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { puts "FAIL slack-table: no net $name"; exit 1 }
  set fed [net_endpoints $net]
  lassign [worst $fed $kind] slack endpoints
  set capacitance ""
  set delay ""
  if {$estimate && [dict exists $added $name] && $slack ne ""} {
    # New pins and a wire from each to the nearest pin that the net already has.
    set capacitance 0.0
    foreach entry [dict get $added $name] {
      lassign $entry inst_name pin
      set inst [$block findInst $inst_name]
      lassign [$inst getLocation] x y
      set nearest 1e18
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
      }
      set lib_pin [get_lib_pins -of_objects [get_lib_cells */[[$inst getMaster] getName]] -filter "name == $pin"]
      set capacitance [expr {$capacitance + [get_property [lindex $lib_pin 0] capacitance] + $wire_capacitance * $nearest / 1000.0}]
    }
    # The added delay is the largest change of arrival at the net's loads.
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [get_pins [pin_name $iterm]] }
    }
    set arrivals {}
    foreach pin $loads { lappend arrivals [load_arrival $pin $kind] }
    set_load -pin_load $capacitance [get_nets $name]
    set delay 0.0
    foreach pin $loads before $arrivals {
      set delay [expr {max($delay, [load_arrival $pin $kind] - $before)}]
    }
    set_load -pin_load 0 [get_nets $name]
    set delay [format %.1f $delay]
    set capacitance [format %.2f $capacitance]
  }
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  puts $channel [join [list $name $corner $mode $check $endpoints [expr {$slack eq "" ? "-" : [format %.1f $slack]}] \
    [expr {$capacitance eq "" ? "-" : $capacitance}] [expr {$delay eq "" ? "-" : $delay}]] \t]
}
close $channel
puts "SLACK TABLE $corner $mode: [llength $nets] nets in $out_file"
