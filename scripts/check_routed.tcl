set failures 0
proc verdict {passed item detail} {
  global failures
  if {!$passed} { incr failures }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item $detail"
}

set odb_file [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : ""}]
if {![file exists $odb_file]} {
  verdict 0 m7_reserve/database "ROUTED_ODB is not set or not found ($odb_file)"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
proc um {value} { return [format %.3f [expr {$value / double($::units)}]] }

# BANDS
# Three vertical bands of a ninth of the die width each, centred at one, three and five
# sixths of it. They are derived here from that rule, and the floorplan's M7 obstructions
# must lie on them.
set bands {}
set band_width [expr {[$die dx] / 9}]
foreach sixths {1 3 5} {
  set band_start [expr {[$die xMin] + $sixths * [$die dx] / 6 - $band_width / 2}]
  lappend bands [list $band_start [expr {$band_start + $band_width}]]
}
proc in_band {x0 x1} {
  foreach band $::bands {
    if {$x0 < [lindex $band 1] && [lindex $band 0] < $x1} { return 1 }
  }
  return 0
}

set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  lappend obstructions [list [$box xMin] [$box xMax]]
}
set matched 0
foreach band $bands {
  foreach obstruction $obstructions {
    if {[lindex $obstruction 0] <= [lindex $band 0] && [lindex $obstruction 1] >= [lindex $band 1]} {
      incr matched
      break
    }
  }
}
set band_text [join [lmap band $bands { format "%s to %s" [um [lindex $band 0]] [um [lindex $band 1]] }] ", "]
verdict [expr {$matched == 3}] m7_reserve/obstructions "$matched of 3 bands ($band_text um) covered by an M7 obstruction"

# TRACKS
# A third of the M7 tracks over the block lie in the bands.
set grid [$block findTrackGrid $m7]
set tracks {}
if {$grid ne "NULL"} { set tracks [$grid getGridX] }
set reserved 0
foreach x $tracks {
  if {[in_band $x [expr {$x + 1}]]} { incr reserved }
}
set share [expr {[llength $tracks] ? double($reserved) / [llength $tracks] : 0.0}]
verdict [expr {[llength $tracks] > 0 && $share >= 1.0 / 3 - 0.005}] m7_reserve/tracks \
  [format "%d of %d M7 tracks in the bands, %.1f%% (a third)" $reserved [llength $tracks] [expr {100 * $share}]]

# SIGNAL WIRES
# Every routed segment and via on M7 of a signal net, clock nets included.
proc via_layers {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [expr {[catch {$shape getVia} block_via] ? [$shape getBlockVia] : $block_via}] }
  if {$via eq "NULL"} { return {} }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}
source [file join [file dirname [info script]] wire_shapes.tcl]
set wire_nets {}
set wire_shapes 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set hits 0
  foreach shape [wire_shapes $wire] {
    lassign $shape is_via layers xmin xmax
    if {$m7 ni $layers} continue
    if {[in_band $xmin $xmax]} { incr hits }
  }
  if {$hits} {
    incr wire_shapes $hits
    lappend wire_nets [$net getName]
  }
}
verdict [expr {$routed_nets > 0}] m7_reserve/routed "$routed_nets signal nets with routing"
verdict [expr {![llength $wire_nets]}] m7_reserve/wires \
  "$wire_shapes M7 segments and vias of [llength $wire_nets] signal nets in the bands [lrange $wire_nets 0 4]"

# STRAPS AND PINS
set strap_boxes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {$m7 ni [via_layers $box]} continue
      } elseif {[$box getTechLayer] ne $m7} {
        continue
      }
      if {[in_band [$box xMin] [$box xMax]]} { incr strap_boxes }
    }
  }
}
set pin_boxes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7 && [in_band [$box xMin] [$box xMax]]} { incr pin_boxes }
    }
  }
}
verdict [expr {$strap_boxes == 0 && $pin_boxes == 0}] m7_reserve/straps "$strap_boxes strap shapes and $pin_boxes pin shapes on M7 in the bands"

if {$failures} {
  puts "M7 RESERVE CHECK FAILED: $failures items"
  exit 1
}
puts "M7 RESERVE CHECK PASSED"
