# HOLD AT THE FAST CORNER
# The tree stage repairs hold with both corners loaded, where a divided clock's latency mixes
# them: crossings into clk_div4 read 20 ps clear at FF there and 28 ps short in a session of
# the fast corner alone, which is how sign-off times them (runs/cts-7.rst). Hold is repaired
# again here at the fast corner alone, on the tree stage's database.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(HOLD_ODB)
set ::env(FRL_ROOT) [pwd]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# PORT BUDGETS ON THE ESTIMATED WIRES
# at_mean_arrival picks the register nearest the mean clock arrival when the SDC is read, so
# the SDC is read once the wires are estimated, as sign-off reads it after its extraction, and
# the estimate is made again after it (set_load in the SDC). Read before the estimate, it
# picked its reference from the tree without wires.
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/frl_decoder.sdc
estimate_parasitics -placement

set_dont_use $::env(HOLD_DONT_USE)
set block [ord::get_db_block]
set margin 15

# SCAN ENABLE (flow/scan_enable.tcl): the short SE pins delayed on their own nets, in rounds,
# then the tree kept from the repair.
source [file join [file dirname [info script]] scan_enable.tcl]
for {set round 1} {$round <= 6} {incr round} {
  if {[scan_enable_delay $block $margin $::env(HOLD_DONT_USE)] == 0} break
  estimate_parasitics -placement
}
set kept [scan_enable_keep $block]
repair_timing -hold -hold_margin $margin -verbose
scan_enable_release $kept

# LEGALIZATION
# The clock script swaps the root muxes and divider gates for larger cells where the region
# step had fixed them at the die centre, so they may overlap their neighbours. The root
# cells are released for this legalization and fixed again after it.
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match u_clock_reset/* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lappend released $inst
  }
}
detailed_placement
foreach inst $released { $inst setPlacementStatus FIRM }
check_placement
write_db $::env(HOLD_ODB)
