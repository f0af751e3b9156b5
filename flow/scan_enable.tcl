# SCAN ENABLE TREE IN HOLD REPAIR
# With scan_en free in the flow SDC, some SE pins beside the port miss hold at FF from
# scan_en. Left to repair_timing, the delay goes in at the first net of the path that takes a
# buffer, which is the port's net, so every SE pin takes it and the port drives a series chain
# of hold buffers (route-11: hold5543 > hold5534 > input734, make scan-en-check). Keeping the
# port net dont_touch moved the chain one level down. So the tree stage's fast-corner pass
# (flow/hold_fast.tcl) first delays the short SE pins on a branch of their own, and every hold
# pass of the flow and the ECO (flow/grt_repair.tcl, flow/eco.tcl) keeps each net of the tree
# that feeds a repeater from the repair, so that no hold buffer goes in ahead of a whole
# branch: a short SE pin left then takes its delay on its own net.

proc scan_enable_is_repeater {cell} {
  return [regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]
}

# The SE pins that the scan_en port reaches through buffers and inverters.
proc scan_enable_pins {block} {
  set pins {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_enable_is_repeater [get_cells [$inst getName]]]} {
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

# One round: the SE pins under the margin (ps) get a delay buffer on their own net, one for
# each net, at the centre of its short pins. Returns the number of buffers inserted.
proc scan_enable_delay {block margin dont_use} {
  set delay_cell BUFx2_ASAP7_75t_R
  foreach pattern $dont_use {
    if {[string match $pattern $delay_cell]} { utl::error FLW 940 "$delay_cell is on the dont-use list" }
  }
  set groups [dict create]
  foreach pin [scan_enable_pins $block] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} { utl::error FLW 941 "no hold slack at [get_full_name $pin]" }
    if {$slack < $margin} {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set short [tcl::mathop::+ 0 {*}[lmap pins [dict values $groups] {llength $pins}]]
  puts "scan_en: $short SE pins under $margin ps on [dict size $groups] nets"
  set units [$block getDbUnitsPerMicron]
  dict for {net pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength $pins]
    insert_buffer -net $net -load_pins $pins -buffer_cell $delay_cell -buffer_name scan_en_delay \
      -location [list [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
  }
  return [dict size $groups]
}

# Every net of the tree that feeds a repeater is set dont_touch; returns those nets.
proc scan_enable_keep {block} {
  set kept {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set feeds_repeater 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [get_cells [[$iterm getInst] getName]]
      if {[scan_enable_is_repeater $cell]} {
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
  puts "scan_en tree: [llength $kept] nets kept from the repair"
  return $kept
}

proc scan_enable_release {kept} {
  foreach net $kept { $net setDoNotTouch 0 }
}
