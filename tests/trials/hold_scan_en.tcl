# HOLD AT THE FAST CORNER, SCAN ENABLE DELAYED AT ITS PINS
fconfigure stdout -buffering line
source [file join [file dirname [info script]] .. .. flow libraries.tcl]
read_db $::env(HOLD_ODB)
set ::env(FRL_ROOT) [pwd]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source flow/frl_decoder.sdc
estimate_parasitics -placement

set_dont_use $::env(HOLD_DONT_USE)
set block [ord::get_db_block]
set margin 15

# SCAN ENABLE DELAY
# The SE pins short of hold from scan_en get their delay on their own branch. Left to
# repair_timing, the delay goes in at the first net that takes a buffer, the port net, so
# every SE pin takes it and the port drives a series chain of hold buffers.
set delay_cell BUFx2_ASAP7_75t_R
foreach pattern $::env(HOLD_DONT_USE) {
  if {[string match $pattern $delay_cell]} { error "$delay_cell is on the dont-use list" }
}
proc is_repeater {cell} {
  return [regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]
}

proc scan_enable_pins {block} {
  set pins {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater [get_cells [$inst getName]]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE"} {
        lappend pins [get_pins [$inst getName]/SE]
      }
    }
  }
  return $pins
}

for {set round 1} {$round <= 6} {incr round} {
  set groups [dict create]
  foreach pin [scan_enable_pins $block] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} { error "no hold slack at [get_full_name $pin]" }
    if {$slack < $margin} {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  puts "scan_en round $round: [tcl::mathop::+ 0 {*}[lmap pins [dict values $groups] {llength $pins}]] SE pins under $margin ps on [dict size $groups] nets"
  if {![dict size $groups]} break

  # The buffer stands at the centre of its loads.
  dict for {net pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set units [$block getDbUnitsPerMicron]
    set count [llength $pins]
    insert_buffer -net $net -load_pins $pins -buffer_cell $delay_cell -buffer_name scan_en_delay \
      -location [list [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
  }
  estimate_parasitics -placement
}

# SCAN ENABLE TREE KEPT
# Every net of the tree that feeds a repeater is kept from hold repair, so that no hold
# buffer goes in ahead of a whole branch.
set kept {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set feeds_repeater 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [get_cells [[$iterm getInst] getName]]
    if {[is_repeater $cell]} {
      set feeds_repeater 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  if {$feeds_repeater} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
puts "scan_en tree: [llength $kept] nets kept"

repair_timing -hold -hold_margin $margin -verbose

foreach net $kept { $net setDoNotTouch 0 }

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
