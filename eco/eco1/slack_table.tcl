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

# Endpoint and slack of each path through the net's loads; for a clock net, of the paths that
# its registers launch and capture. Path objects last only until the next search, so each
# search's figures are taken at once.
proc endpoint_slacks {paths} {
  set figures {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq "-INF"} continue
    lappend figures [list [get_full_name [get_property $path endpoint]] $slack]
  }
  return $figures
}

proc net_paths {net kind} {
  set loads {}
  set clock_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend clock_pins [pin_name $iterm]
    } else {
      lappend loads [pin_name $iterm]
    }
  }
  set figures {}
  if {[llength $loads]} {
    lappend figures {*}[endpoint_slacks [find_timing_paths -through [get_pins $loads] -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
  }
  foreach clock_pin $clock_pins {
    regsub {/CLK$} $clock_pin {} inst
    lappend figures {*}[endpoint_slacks [find_timing_paths -from [get_pins $clock_pin] -path_delay $kind -group_path_count 1000 -endpoint_path_count 1]]
    foreach data {D SI SE} {
      set data_pin [get_pins -quiet $inst/$data]
      if {[llength $data_pin]} { lappend figures {*}[endpoint_slacks [find_timing_paths -to $data_pin -path_delay $kind -group_path_count 10 -endpoint_path_count 1]] }
    }
  }
  return $figures
}

proc worst {figures} {
  set slack ""
  set endpoints {}
  foreach figure $figures {
    lassign $figure endpoint value
    lappend endpoints $endpoint
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return [list $slack [llength [lsort -unique $endpoints]]]
}

set kind [expr {$corner eq "slow" ? "max" : "min"}]
set channel [open $out_file w]
puts $channel [join {net corner mode check endpoints slack added_fF added_ps} \t]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { puts "FAIL slack-table: no net $name"; exit 1 }
  lassign [worst [net_paths $net $kind]] slack endpoints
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
    set_load -pin_load $capacitance [get_nets $name]
    lassign [worst [net_paths $net $kind]] loaded
    set_load -pin_load 0 [get_nets $name]
    set delay [format %.1f [expr {abs($slack - $loaded)}]]
    set capacitance [format %.2f $capacitance]
  }
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  puts $channel [join [list $name $corner $mode $check $endpoints [expr {$slack eq "" ? "-" : [format %.1f $slack]}] \
    [expr {$capacitance eq "" ? "-" : $capacitance}] [expr {$delay eq "" ? "-" : $delay}]] \t]
}
close $channel
puts "SLACK TABLE $corner $mode: [llength $nets] nets in $out_file"
