# NOMINAL SESSION
# The arcs are measured at nominal and without uncertainty, since the top adds both. The
# SDC's port budgets stay in place.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
suppress_message STA 1010
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set transitions {0 10 20 40 80 160}
set loads {0.5 1 2 4 8 16 32}
set check_types {setup setup_rising hold hold_rising recovery recovery_rising removal removal_rising}

# CLOCK PORTS
# A divided clock is traced back through its gate to the port of its master.
proc clock_port {clock} {
  while {[get_property $clock is_generated]} {
    set masters {}
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $clock sources]] -filter "direction == input"] {
      lappend masters {*}[get_property $pin clocks]
    }
    if {![llength $masters]} { fail "no master clock found for [get_name $clock]" }
    set clock [lindex $masters 0]
  }
  return [get_full_name [get_property $clock sources]]
}

set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [clock_port $clock]
}

proc capacitance {port_name} {
  set net [[$::block findBTerm $port_name] getNet]
  if {$net eq "NULL"} { return 0.0 }
  set nets [get_nets -quiet [$net getName]]
  if {[llength $nets] != 1} { fail "net [$net getName] of port $port_name not found" }
  return [expr {[[lindex $nets 0] capacitance $::scene max] * 1e15}]
}

# INPUT CHECKS
# The worst path of each edge at each input names the check, its clock and the offset
# between the port's arrival and the capturing edge. A path bounded by set_max_delay
# counts from the bound and ignores the clock latency, as the SDC does. A reset's bound to
# an unclocked gate input has no check to write. The port's driver is the func SDC's, so
# that the port's wire is timed as the top drives it. The path starts at the input delay,
# ahead of the driver.
set data_inputs [all_inputs -no_clocks]
proc drive {transition} {
  set_driving_cell -lib_cell $::driver_cell -pin $::driver_pin -input_transition_rise $transition \
    -input_transition_fall $transition $::data_inputs
}
drive [lindex $transitions 0]
set input_checks {}
foreach port $data_inputs {
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max] {
      set min_max [$path_end min_max]
      set slack [expr {[$path_end slack] * 1e12}]
      set key [list [get_full_name $port] $edge $min_max]
      if {[dict exists $input_checks $key] && [lindex [dict get $input_checks $key] 3] <= $slack} { continue }
      set role [$path_end check_role]
      set clock [$path_end target_clk]
      if {$clock eq "NULL"} { continue }
      if {![dict exists $check_types $role]} { fail "[lindex $key 0] ends on a $role check" }
      set required [expr {[$path_end data_required_time] * 1e12}]
      set margin [expr {[$path_end margin] * 1e12}]
      set latency [expr {[$path_end is_path_delay] ? 0.0 : [$path_end target_clk_delay] * 1e12}]
      set start [expr {[[[$path_end path] start_path] arrival] * 1e12}]
      if {$min_max eq "max"} {
        set offset [expr {$required + $margin - $latency - $start}]
      } else {
        set offset [expr {$start - $required + $margin + $latency}]
      }
      dict set input_checks $key [list [dict get $check_types $role] [dict get $clock_ports [get_name $clock]] $offset $slack $port]
    }
  }
}

# Slack over the driver's input transition
set slacks {}
foreach transition $transitions {
  drive $transition
  dict for {key check} $input_checks {
    lassign $key name edge min_max
    set slack [get_property [lindex $check 4] slack_${min_max}_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "$name lost its [lindex $check 0] path at $transition ps" }
    dict lappend slacks $key $slack
  }
}

# DRIVER INTO THE PIN
# The top times the driver into the pin's capacitance alone. That delay and slew are
# measured with every net lumped, where the driver's delay is the arrival at a load of the
# port's net less the port's own, and the delay is taken out of the constraints.
set port_loads {}
dict for {key check} $input_checks {
  set name [lindex $key 0]
  if {[dict exists $port_loads $name]} { continue }
  foreach terminal [[[$block findBTerm $name] getNet] getITerms] {
    if {[$terminal isInputSignal]} {
      dict set port_loads $name [list [sta::get_port_pin [lindex $check 4]] \
        [get_pins [[$terminal getInst] getName]/[[$terminal getMTerm] getName]]]
      break
    }
  }
  if {![dict exists $port_loads $name]} { fail "$name has a check and no load" }
}
# The arrival property does not start a search, so each transition is timed first.
set_delay_calculator lumped_cap
set driver_delays {}
set pin_slews {}
foreach transition $transitions {
  drive $transition
  sta::find_timing_cmd 0
  dict for {name pins} $port_loads {
    lassign $pins port_pin load_pin
    foreach edge {rise fall} {
      set delay [expr {[get_property $load_pin arrival_max_$edge] - [get_property $port_pin arrival_max_$edge]}]
      set slew [get_property $load_pin slew_max_$edge]
      if {![string is double -strict $delay] || abs($delay) > 1e6} { fail "$name has no lumped driver delay at $transition ps" }
      dict lappend driver_delays [list $name $edge] $delay
      dict lappend pin_slews [list $name $edge] $slew
    }
  }
}
set_delay_calculator dmp_ceff_elmore
drive [lindex $transitions 0]

# Each constraint is the time from the pin's arrival behind the lumped driver to the
# capturing edge, less the slack.
set constraints {}
dict for {key check} $input_checks {
  lassign $key name edge min_max
  lassign $check type related offset
  set sign [expr {$min_max eq "max" ? -1 : 1}]
  foreach slack [dict get $slacks $key] delay [dict get $driver_delays [list $name $edge]] {
    dict lappend constraints [list $name $type $related $edge] [expr {$offset + $sign * $delay - $slack}]
  }
}

# CLOCK TO OUTPUT
# Every register that drives a port launches on a rising edge at time zero, so the
# arrival at the port is the clock-to-output delay.
set related_outputs {}
set output_ports {}
foreach port [all_outputs] {
  set path_end [lindex [find_timing_paths -to $port -path_delay max] 0]
  if {$path_end eq ""} { continue }
  dict set related_outputs [get_full_name $port] [list $port [lindex [[$path_end path] pins] end]]
}
dict for {name objects} $related_outputs {
  lassign $objects port start
  set clocks [get_property $start clocks]
  if {[llength $clocks] != 1} { fail "$name is launched from [get_full_name $start] with clocks [get_name $clocks]" }
  dict set related_outputs $name [dict get $clock_ports [get_name [lindex $clocks 0]]]
  dict set output_ports $name $port
}

# A load set after the parasitics are read is timed with the old reduction of the port's
# net, so the SPEF is read again for each load.
set output_arcs {}
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(VIEWS_SPEF)
  dict for {name port} $output_ports {
    set pin [sta::get_port_pin $port]
    foreach figure {arrival_max_rise slew_max_rise arrival_max_fall slew_max_fall
                    arrival_min_rise slew_min_rise arrival_min_fall slew_min_fall} {
      set value [get_property $pin $figure]
      if {![string is double -strict $value] || abs($value) > 1e6} { fail "$name has no $figure at $load fF" }
      dict lappend output_arcs [list $name $figure] $value
    }
  }
}

# CLOCK TREE
# Insertion of each clock port, earliest and latest over its registers, for the top's tree
set insertion {}
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} continue
  foreach clock [get_property $pin clocks] {
    set port [dict get $clock_ports [get_name $clock]]
    foreach edge {rise fall} {
      set edge_time [expr {[$clock time $edge] * 1e12}]
      foreach min_max {min max} {
        set arrival [get_property $pin arrival_${min_max}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
        set delay [expr {$arrival - $edge_time}]
        set key [list $port $min_max $edge]
        if {![dict exists $insertion $key]} {
          dict set insertion $key $delay
        } else {
          dict set insertion $key [::tcl::mathfunc::$min_max [dict get $insertion $key] $delay]
        }
      }
    }
  }
}

# LIBERTY
# Into a large capacitance the driver's slew hardly follows its input transition, and the
# kit's tables are not monotonic there. A point of a constraint table is therefore kept only
# 0.5 ps of slew above the last, and the ends at 1 and 1000 ps repeat the nearest point, so
# that a driver of another strength reads the nearest measured constraint, not an
# extrapolation.
proc slew_table {slews values} {
  set index {1.0}
  set kept [list [lindex $values 0]]
  set last -1.0
  foreach slew $slews value $values {
    if {$slew < $last + 0.5} { continue }
    lappend index $slew
    lappend kept $value
    set last $slew
  }
  if {$last >= 1000.0 || [lindex $index 1] <= 1.0} { fail "pin slews $slews outside 1 to 1000 ps" }
  return [list [lappend index 1000.0] [lappend kept [lindex $kept end]]]
}

proc table {indent name template index values} {
  set numbers {}
  foreach value $values { lappend numbers [format %.4f $value] }
  set text "$indent$name\($template\) \{\n"
  if {$index ne ""} {
    set points {}
    foreach point $index { lappend points [format %.4f $point] }
    append text "$indent  index_1(\"[join $points {, }]\");\n"
  }
  append text "$indent  values(\"[join $numbers {, }]\");\n$indent\}\n"
  return $text
}

set process [dict get {slow SS typical TT fast FF} $corner]
set kit_text [read_text $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib]
foreach attribute {nom_process nom_temperature nom_voltage} {
  if {![regexp "\n\\s*$attribute : (\[0-9.\]+);" $kit_text -> nominal($attribute)]} {
    fail "no $attribute in the kit's $process library"
  }
}
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]

# Ports by name, bus bits by bus
set scalars {}
set buses {}
foreach terminal [$block getBTerms] {
  set name [$terminal getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    lappend scalars $name
  }
}

foreach view {late early} {
  set library frl_decoder_$corner[expr {$view eq "early" ? "_early" : ""}]
  set text "library ($library) \{
  comment                        : \"\";
  delay_model                    : table_lookup;
  simulation                     : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit             : 1pW;
  current_unit                   : \"1mA\";
  pulling_resistance_unit        : \"1kohm\";
  time_unit                      : \"1ps\";
  voltage_unit                   : \"1v\";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;

  nom_process                    : $nominal(nom_process);
  nom_temperature                : $nominal(nom_temperature);
  nom_voltage                    : $nominal(nom_voltage);

  lu_table_template(port_load) \{
    variable_1 : total_output_net_capacitance;
    index_1(\"[join $loads {, }]\");
  \}
  lu_table_template(port_transition) \{
    variable_1 : constrained_pin_transition;
    index_1(\"[join $transitions {, }]\");
  \}
"
  foreach bus [lsort -dictionary [dict keys $buses]] {
    set bits [lsort -integer [dict get $buses $bus]]
    append text "  type (\"$bus\") \{
    base_type : array;
    data_type : bit;
    bit_width : [llength $bits];
    bit_from : [lindex $bits end];
    bit_to : [lindex $bits 0];
  \}
"
  }
  append text "\n  cell (\"frl_decoder\") \{\n    area : [format %.3f $area];\n    is_macro_cell : true;\n"

  set pin_names [lsort -dictionary $scalars]
  foreach bus [lsort -dictionary [dict keys $buses]] {
    lappend pin_names "bus $bus"
    foreach bit [lsort -integer -decreasing [dict get $buses $bus]] { lappend pin_names $bus\[$bit\] }
    lappend pin_names "end $bus"
  }
  set indent "    "
  foreach name $pin_names {
    if {[regexp {^bus (\S+)$} $name -> bus]} {
      set terminal [$block findBTerm $bus\[[lindex [dict get $buses $bus] 0]\]]
      append text "    bus(\"$bus\") \{\n      bus_type : $bus;\n      direction : [string tolower [$terminal getIoType]];\n"
      set indent "      "
      continue
    }
    if {[regexp {^end } $name]} {
      append text "    \}\n"
      set indent "    "
      continue
    }
    set terminal [$block findBTerm $name]
    set direction [string tolower [$terminal getIoType]]
    append text "$indent\pin(\"$name\") \{\n$indent  direction : $direction;\n"

    # Supply pins are kept as plain pins, so that the supply netlist links.
    if {[$terminal getSigType] in {POWER GROUND}} {
      append text "$indent  capacitance : 0.0000;\n$indent\}\n"
      continue
    }

    # An output's wire is inside its arcs. OpenSTA adds an output pin's capacitance to
    # the load that it looks the arcs up at, so outputs carry none.
    if {$direction eq "output"} {
      append text "$indent  capacitance : 0.0000;\n"
    } else {
      append text "$indent  capacitance : [format %.4f [capacitance $name]];\n"
    }

    if {$name in [dict values $clock_ports]} {
      append text "$indent  clock : true;\n"
      foreach min_max {min max} {
        if {![dict exists $insertion [list $name $min_max rise]]} { continue }
        append text "$indent  timing() \{\n$indent    timing_sense : positive_unate;\n$indent    timing_type : ${min_max}_clock_tree_path;\n"
        foreach edge {rise fall} {
          append text [table "$indent    " cell_$edge scalar "" [list [dict get $insertion [list $name $min_max $edge]]]]
        }
        append text "$indent  \}\n"
      }
    }

    # Setup, hold, recovery and removal against the capturing clock's port
    set groups {}
    dict for {key values} $constraints {
      lassign $key constrained type related edge
      if {$constrained eq $name} { dict set groups [list $type $related] $edge $values }
    }
    foreach group [lsort [dict keys $groups]] {
      lassign $group type related
      append text "$indent  timing() \{\n$indent    related_pin : \"$related\";\n$indent    timing_type : $type;\n"
      foreach edge {rise fall} {
        if {[dict exists $groups $group $edge]} {
          lassign [slew_table [dict get $pin_slews [list $name $edge]] [dict get $groups $group $edge]] index values
          append text [table "$indent    " ${edge}_constraint port_transition $index $values]
        }
      }
      append text "$indent  \}\n"
    }

    # Clock to output, latest in the late view and earliest in the early one
    if {[dict exists $related_outputs $name]} {
      set min_max [expr {$view eq "late" ? "max" : "min"}]
      append text "$indent  timing() \{\n$indent    related_pin : \"[dict get $related_outputs $name]\";\n$indent    timing_type : rising_edge;\n"
      foreach edge {rise fall} {
        append text [table "$indent    " cell_$edge port_load $loads [dict get $output_arcs [list $name arrival_${min_max}_$edge]]]
        append text [table "$indent    " ${edge}_transition port_load $loads [dict get $output_arcs [list $name slew_${min_max}_$edge]]]
      }
      append text "$indent  \}\n"
    }
    append text "$indent\}\n"
  }
  append text "  \}\n\}\n"
  write_text $views/$library.lib $text
}

set constrained {}
dict for {key values} $constraints { dict set constrained [lindex $key 0] 1 }
puts "NOTE views/$step/$corner: timing models with [dict size $constrained] constrained inputs,\
  [dict size $related_outputs] clocked outputs, [llength [lsort -unique [dict values $clock_ports]]] clock ports"
