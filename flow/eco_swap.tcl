# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED BLOCK
# The ECO's route pass routes the whole block again, and a few wires come out longer than
# the edit passes estimated them: in route-6 a scan flop (SDFHx1 LVT) drove 98 um to
# u_capture_drain/_3153_/B1, at 340.5 ps at SS against Liberty's 320. A cell's three
# flavours share one layout and its pins, so a swap to SLVT mends such a pin on the routed
# database without a wire changed.
#   SWAP_STEP  swap   at SS: the driver of each input pin within 5% of the slew limit, and the
#                     cell of each such output pin, goes to its SLVT flavour; the database
#                     is written with the route pass's SDC.
#              check  at FF: the swapped database is read and must show no hold and no slew
#                     miss.
#   SWAP_ODB   the database (read)
#   SWAP_OUT   the database written (swap)
#   ECO_THREADS  threads of the extraction session
# Parasitics are extracted in a session of their own (flow/eco_extract.tcl), since
# extract_parasitics drops the router's patches from the wires in memory.
set step $::env(SWAP_STEP)
set ::env(FLOW_CORNER) [dict get {swap slow check fast} $step]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(SWAP_ODB)
set ::env(FRL_ROOT) [pwd]
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set started [clock seconds]

set spef [file rootname $::env(SWAP_ODB)]_${step}_extracted.spef
file delete $spef
exec env EXTRACT_ODB=$::env(SWAP_ODB) EXTRACT_SPEF=$spef \
  openroad -exit -no_init -threads $::env(ECO_THREADS) flow/eco_extract.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} { utl::error FLW 940 "the extraction session wrote no $spef" }
read_spef $spef

# The SDC is read after the parasitics, as sign-off reads it: the port budgets count from
# the register that at_mean_arrival finds nearest the mean clock arrival when the SDC is
# read, and on a tree without wires that is another register (8 to 15 ps, runs/route-16.rst).
set ::clock_tree_built 1
source flow/frl_decoder.sdc
set_propagated_clock [all_clocks]

proc swap_report {label} {
  puts [format "SWAP %-7s %s corner: setup WNS %8.1f ps, hold WNS %8.1f ps, max slew violations %d, max capacitance violations %d" \
    $label $::env(FLOW_CORNER) [worst_slack -max] [worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
swap_report before

if {$step eq "check"} {
  if {[sta::max_slew_violation_count] > 0} { report_check_types -max_slew -violators }
  if {[worst_slack -min] < 0 || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    utl::error FLW 941 "the swapped database misses hold, slew or capacitance at FF"
  }
  puts [format "SWAP check passed, %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
  exit
}

# Pins within 5% of the limit: a design limit of 95% of Liberty's 320 ps lists them.
set swapped {}
foreach violator [eco_slew_violators [expr {0.95 * 320.0}]] {
  lassign $violator name slew
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "SWAP $name: not a cell pin, left"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver NULL
  if {[get_property $pin direction] eq "output"} {
    set driver $iterm
  } else {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
  }
  if {$driver eq "NULL"} {
    puts "SWAP $name ($slew ps): no driving cell pin, left"
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
    puts "SWAP $name ($slew ps): [$inst getName] is $master already, left"
    continue
  }
  set faster_master [[ord::get_db] findMaster $faster]
  if {$faster_master eq "NULL"} {
    puts "SWAP $name ($slew ps): no $faster, left"
    continue
  }
  if {[$inst getName] in $swapped} continue
  $inst swapMaster $faster_master
  lappend swapped [$inst getName]
  puts "SWAP $name ($slew ps): [$inst getName] from $master to $faster"
}
swap_report slew

# SETUP
# The route pass can also leave setup a few ps short of what the edit passes estimated
# (route-18: +5.1 ps estimated, -3.2 ps routed at SS). The logic cells of the worst paths
# within 2 ps of a miss go to their SLVT flavour, round by round, up to 20 rounds; registers
# and clock cells keep theirs, so the clock trees and hold at the registers are unchanged.
for {set round 1} {$round <= 20 && [worst_slack -max] < 2.0} {incr round} {
  set changed 0
  foreach path [find_timing_paths -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -slack_max 2.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] || [string match *clk* [$inst getName]] || [string match ICG* $master]} continue
      if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
      set faster_master [[ord::get_db] findMaster $faster]
      if {$faster_master eq "NULL" || [$inst getName] in $swapped} continue
      $inst swapMaster $faster_master
      lappend swapped [$inst getName]
      incr changed
      puts "SWAP setup: [$inst getName] from $master to $faster"
    }
  }
  puts [format "SWAP setup round %d: %d cells, setup WNS %.1f ps" $round $changed [worst_slack -max]]
  if {$changed == 0} break
}
swap_report after
if {[sta::max_slew_violation_count] > 0} { report_check_types -max_slew -violators }
puts [format "SWAP %d cells to SLVT, %.1f min" [llength $swapped] [expr {([clock seconds] - $started) / 60.0}]]
write_db $::env(SWAP_OUT)
file copy -force [file rootname $::env(SWAP_ODB)].sdc [file rootname $::env(SWAP_OUT)].sdc
