# ECO ON THE ROUTED BLOCK
# Repairs what the extracted parasitics show on the routed database. Two passes of one
# corner each make the edits, since with both corners in one session a divided clock's
# latency mixes them and hold repair at the fast corner would chase misses that sign-off,
# a corner at a time, does not see (runs/cts-7.rst); a third pass routes:
#   setup  at the slow corner: slew over Liberty's limit, setup and hold, the scan ports
#          without a buffer, the packet buffers' write clock pins behind a long wire, and the
#          shift-mode removal check of the APB reset synchronizer;
#   hold   at the fast corner: hold;
#   route  global routing, then detailed routing of every signal net again, and fill.
# In the edit passes unchanged cells keep their place; new and resized cells are legalized
# and the wires of their nets removed. The router of this OpenROAD, run on a database that
# keeps its other wires, routed every net again over them (runs/route-2.rst), so the route
# pass removes every signal wire and routes the block afresh.
#   ECO_PASS      setup, hold or route
#   ECO_ODB       the database (read); in the edit passes its parasitics are extracted here
#   ECO_OUT       the database written (with its .sdc beside it)
#   ECO_DONT_USE  the flow's dont-use list
set pass $::env(ECO_PASS)
set ::env(FLOW_CORNER) [dict get {setup slow hold fast route slow} $pass]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ECO_ODB)
set ::env(FRL_ROOT) [pwd]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set ::clock_tree_built 1
source flow/frl_decoder.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Slack in the library's unit, ps.
proc eco_summary {label} {
  puts [format "ECO %-8s %s corner: setup WNS %8.1f ps, TNS %10.1f ps; hold WNS %8.1f ps, TNS %10.1f ps" \
    $label $::env(FLOW_CORNER) [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  puts "ECO $label max slew violations: [sta::max_slew_violation_count], max capacitance violations: [sta::max_capacitance_violation_count]"
}

if {$pass eq "route"} {
  # ROUTE PASS
  # Global routing of the edited block, every signal wire removed, detailed routing, and
  # the flow's filler and decap cells (all three flavours) in the rows again.
  global_route -congestion_report_file [file rootname $::env(ECO_OUT)]_congestion.rpt -verbose
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr removed }
  }
  puts "ECO signal wires removed: $removed"
  detailed_route -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt -drc_report_iter_step 5 -verbose 1
  set fill_masters {}
  foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement
  write_db $::env(ECO_OUT)
  write_sdc [file rootname $::env(ECO_OUT)].sdc
  exit
}

# EDIT PASSES
# Parasitics extracted as the final stage does, and read back for the timer. Nets without
# wires (new ones, and those whose wires an earlier pass removed) have no parasitics, as the
# timer warns (EST-0027).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef [file rootname $::env(ECO_OUT)]_input.spef
read_spef [file rootname $::env(ECO_OUT)]_input.spef
eco_summary before

# Every instance and its master before the edits: an instance still on its master after
# them keeps its place.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
remove_fillers

# Instances whose names hold a prefix (insert_buffer puts a buffer in its load's module), each
# with its location (um).
proc eco_instances {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *${prefix}* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend found [format "%s (%.2f %.2f)" [$inst getName] [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
    }
  }
  return $found
}
proc pin_location {iterm_or_bterm} {
  set box [$iterm_or_bterm getBBox]
  return [list [expr {double([$box xMin]) / $::units}] [expr {double([$box yMin]) / $::units}]]
}
# A point moved inside the core, 1 um from its edge at least (um).
proc inside_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set low_x [expr {double([$core xMin]) / $::units + 1.0}]
  set high_x [expr {double([$core xMax]) / $::units - 1.0}]
  set low_y [expr {double([$core yMin]) / $::units + 1.0}]
  set high_y [expr {double([$core yMax]) / $::units - 1.0}]
  return [list [expr {min($high_x, max($low_x, $x))}] [expr {min($high_y, max($low_y, $y))}]]
}

if {$pass eq "setup"} {
  # PORT BUFFERS
  # The chains were stitched after the flow had buffered the ports, so the scan inputs and
  # scan_clk reach logic directly. Each gets a buffer at its pin.
  set port_buffers 0
  foreach port [concat [get_ports {scan_in[*]}] [get_ports scan_clk]] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    lassign [pin_location $bterm] x y
    set cell [expr {$name eq "scan_clk" ? "BUFx6f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_R"}]
    set net [get_nets -quiet [[$bterm getNet] getName]]
    if {[llength $net] != 1} { utl::error FLW 903 "no single net on port $name" }
    insert_buffer -net $net -buffer_cell $cell -location [inside_core $x $y] \
      -buffer_name eco_port_[incr port_buffers]
  }
  puts "ECO port buffers: [eco_instances eco_port_]"

  # PACKET-BUFFER WRITE CLOCKS
  # One gate clocks the five packet buffers' write ports, and the tree builder gave each of
  # its two buffers three macro pins up to 36 um apart, so the far pin's slew was 105 ps at TT
  # (limit 60). Each write clock pin gets a buffer beside it.
  set wclk_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_packet_ram_* [$inst getName]]} continue
    set iterm [$inst findITerm wclk]
    lassign [pin_location $iterm] x y
    insert_buffer -load_pins [get_pins [$inst getName]/wclk] -buffer_cell BUFx6f_ASAP7_75t_L \
      -location [inside_core [expr {$x - 3.0}] $y] -buffer_name eco_wclk_[incr wclk_buffers]
  }
  puts "ECO write clock buffers: [eco_instances eco_wclk_]"

  # APB RESET REMOVAL IN SHIFT
  # In scan shift presetn reaches the bypassed APB synchronizer's second stage 2.4 ps short of
  # its removal time at TT. One buffer ahead of that reset pin delays the release.
  set reset_pin [get_pins {u_clock_reset/apb_rst_stage_2*/RESETN}]
  if {[llength $reset_pin] != 1} { utl::error FLW 901 "expected one reset pin of apb_rst_stage_2, found [llength $reset_pin]" }
  lassign [pin_location [$block findITerm [get_full_name $reset_pin]]] x y
  insert_buffer -load_pins $reset_pin -buffer_cell BUFx2_ASAP7_75t_R -location [inside_core [expr {$x - 1.0}] $y] -buffer_name eco_reset_1
  puts "ECO reset buffer: [eco_instances eco_reset_]"

  # REPAIR
  # Slew and capacitance with a 10% margin, then setup and hold at the slow corner, on the
  # extracted parasitics.
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 5 -verbose
  repair_timing -hold -hold_margin 10 -verbose
} else {
  # HOLD AT THE FAST CORNER
  repair_timing -hold -hold_margin 5 -verbose
}
eco_summary repaired

# LEGALIZATION
# Cells on their old master are locked, so that only new and resized cells move.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
puts "ECO instances new or resized: [llength $changed]"

# The wires of every net on a new or resized cell are removed.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO nets whose wires were removed: [dict size $touched]"
write_db $::env(ECO_OUT)
