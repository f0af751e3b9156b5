# REPAIR ON THE GLOBAL ROUTE, ONE CORNER A SESSION
# The global-route stage repairs slew and timing with both corners loaded, on the global
# router's parasitics. Two of its results did not hold after detailed routing, and the ECO
# stage then added buffers and routed the block again (runs/route-10.rst):
#   slew   the extracted slew of long nets came out 1.3 to 1.45 times the global-route
#          estimate (u_capture_drain/_2960_/B1: 276.4 ps estimated, 398.8 ps extracted, on
#          route-8), beyond the stage's 10% margin; here the slow corner repairs to a
#          margin of 35%, that is 208 ps against Liberty's 320, and hold at the same corner
#          to 10 ps, since the new buffers shorten some short paths;
#   hold   with both corners in one session the stage read +20 ps of hold at the fast corner
#          on the u_apb_regs snapshot flops, where a session of the fast corner alone reads
#          +2.4 ps on the same parasitics (route-9), and the extraction -0.1 ps; here the
#          fast corner alone repairs hold to a margin of 12 ps, in a second round too
#          where legalization and the new routes leave less than 8 ps;
#   shift  scan shift timed as sign-off times it (constraints/shift.sdc) at the fast corner:
#          the flow SDC counts scan_in from clk_core's mean arrival and scan shift from
#          scan_clk's, so route-11's flow read its scan_in paths clean where sign-off found
#          hold in shift 6.1 ps short at FF; here they are repaired to 15 ps before detailed
#          routing, in a second round too where less than 10 ps is left.
# Each pass reads the global-route database, repairs on the global router's parasitics,
# legalizes the new and resized cells, routes their nets globally and writes the database.
#   GRT_PASS      slew (at the slow corner), hold or shift (at the fast corner)
#   GRT_ODB       the database, read and written
#   GRT_DONT_USE  the flow's dont-use list
set pass $::env(GRT_PASS)
set ::env(FLOW_CORNER) [dict get {slew slow hold fast shift fast} $pass]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(GRT_ODB)
set ::env(FRL_ROOT) [pwd]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# at_mean_arrival picks the register nearest the mean clock arrival when the SDC is read, so
# the SDC is read once the global routes are estimated, as sign-off reads it after its
# extraction, and the estimate is made again after it (set_load in the SDC).
estimate_parasitics -global_routing
set ::clock_tree_built 1
if {$pass eq "shift"} {
  source constraints/shift.sdc
} else {
  source flow/frl_decoder.sdc
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] scan_enable.tcl]
set_dont_use $::env(GRT_DONT_USE)
# The flow's routing layers and global-route adjustments (flow/config.mk, flow/route_pre.tcl).
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

proc grt_summary {label} {
  puts [format "GRT %-6s %s corner: setup WNS %8.1f ps, TNS %10.1f ps; hold WNS %8.1f ps, TNS %10.1f ps; max slew violations %d" \
    $label $::env(FLOW_CORNER) [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [total_negative_slack -min] [sta::max_slew_violation_count]]
}

# One round: the repair, legalization of what it changed, and a global route of the nets
# that changed or moved; the parasitics are then estimated again on the new routes.
proc grt_round {pass} {
  global_route -start_incremental
  if {$pass eq "slew"} {
    repair_design -slew_margin 35 -cap_margin 10 -verbose
    # Buffers on slow nets shorten some short paths: hold at this corner keeps 10 ps.
    repair_timing -hold -hold_margin 10 -verbose
  } elseif {$pass eq "shift"} {
    repair_timing -hold -hold_margin 15 -verbose
  } else {
    # The scan_en tree kept from the repair, so that a short SE pin is delayed on its own net
    # (flow/scan_enable.tcl).
    set kept [scan_enable_keep [ord::get_db_block]]
    repair_timing -hold -hold_margin 12 -verbose
    scan_enable_release $kept
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file [file rootname $::env(GRT_ODB)]_${pass}_congestion.rpt
  check_placement
  estimate_parasitics -global_routing
}

set started [clock seconds]
estimate_parasitics -global_routing
grt_summary before
set count_before [llength [[ord::get_db_block] getInsts]]
grt_round $pass
grt_summary round1
# Legalization moves cells and the new routes differ from the estimate's, so where a second
# look finds hold under 8 ps at the fast corner, a second round repairs it.
if {($pass eq "hold" && [worst_slack -min] < 8.0) || ($pass eq "shift" && [worst_slack -min] < 10.0)} {
  grt_round $pass
  grt_summary round2
}
puts [format "GRT pass %s: %d new instances, %.1f min" $pass \
  [expr {[llength [[ord::get_db_block] getInsts]] - $count_before}] [expr {([clock seconds] - $started) / 60.0}]]
write_db $::env(GRT_ODB)
