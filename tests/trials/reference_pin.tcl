# WHERE AT_MEAN_ARRIVAL TAKES ITS REFERENCE
# A diagnostic outside the flow and the checks. It reads a routed database, sources an SDC
# before or after the SPEF (PROBE_ORDER before or after), reads the SPEF again, and prints
# the reference register that at_mean_arrival chose, the mean clock arrival, the arrival at
# each register given in PROBE_PINS, and the worst hold slack, at the fast corner.
#   PROBE_ODB, PROBE_SPEF  the database and its parasitics
#   PROBE_SDC              the SDC, from the project's root (constraints/shift.sdc)
#   PROBE_CLOCK            the clock measured (scan_clk)
#   PROBE_PINS             register clock pins whose arrival is printed
# Run from the project's root:
#   PROBE_ODB=... PROBE_SPEF=... PROBE_ORDER=before PROBE_SDC=constraints/shift.sdc \
#     PROBE_CLOCK=scan_clk PROBE_PINS="..." openroad -exit -no_init tests/trials/reference_pin.tcl
set ::env(FLOW_CORNER) fast
source flow/libraries.tcl
read_db $::env(PROBE_ODB)
set ::env(FRL_ROOT) [pwd]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(PROBE_ORDER) eq "after"} { read_spef $::env(PROBE_SPEF) }
set ::clock_tree_built 1
source $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PROBE_SPEF)
foreach key [array names ::clock_arrival::chosen] { puts "REF $key" }
puts [format "MEAN %s %.2f ps" $::env(PROBE_CLOCK) [mean_clock_arrival $::env(PROBE_CLOCK)]]
foreach pin $::env(PROBE_PINS) {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  puts "ARRIVAL $pin [::clock_arrival::at_vertex $vertex rise 1]"
}
puts [format "WNS hold %.2f ps" [worst_slack -min]]
