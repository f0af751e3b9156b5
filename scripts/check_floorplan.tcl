set failures 0
proc verdict {item passed detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

set odb_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "build/flow/results/asap7/frl_decoder/base/3_place.odb"}]
if {![file exists $odb_file]} {
  verdict database 0 "$odb_file not found"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# USED SPARES
source [file join [file dirname [info script]] spare_map.tcl]
if {[catch {spare_used_load flow/spare_map.tsv} used]} {
  verdict used_spares 0 $used
  puts "FLOORPLAN CHECK FAILED: $failures items"
  exit 1
}

set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / double($::units)}] }

# OUTLINE
set aspect [expr {[$die dy] / double([$die dx])}]
verdict outline [expr {abs($aspect - 1.6) <= 0.01}] \
  [format "%.2f x %.2f um, north-south to east-west %.3f (1.6:1)" [um [$die dx]] [um [$die dy]] $aspect]

# UTILIZATION
# Cells, taps and macros over the core, as placed.
set cell_area 0.0
set macro_area 0.0
set macros {}
set flavours {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  # Filler and decap cells close the rows after routing and are no part of the utilization.
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cell_count
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= 45 && $utilization <= 70}] \
  [format "%.1f%% of %.0f um2 (%.0f um2 of cells, %.0f um2 of macros; bounds 45 to 70%%)" $utilization $core_area $cell_area $macro_area]

# SLVT SHARE
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set slvt_share [expr {100.0 * $slvt / max(1, $cell_count)}]
verdict slvt_share [expr {$slvt_share <= 25.0}] [format "%d of %d cells SLVT, %.1f%% (limit 25%%)" $slvt $cell_count $slvt_share]

# REGION DENSITY
# Each unit's cells over its region's box, as the floorplan bands give them. The flow keeps
# each box as a property of the block once the regions are released.
source [file join [file dirname [info script]] .. flow bands.tcl]
dict for {name names} [dict get $bands units] {
  set property [odb::dbStringProperty_find $block "region $name"]
  if {$property eq "NULL"} {
    verdict region_$name 0 "no box recorded for region $name"
    continue
  }
  lassign [$property getValue] x0 y0 x1 y1
  set box_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  set inside 0
  set total 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] /] 0] ni $names} continue
    incr total
    set area [expr {$area + [[$inst getMaster] getArea] / double($units * $units)}]
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { incr inside }
  }
  set density [expr {100 * $area / $box_area}]
  set placed_share [expr {100.0 * $inside / max(1, $total)}]
  verdict region_$name [expr {$density <= 60.0 && $placed_share >= 90.0}] \
    [format "%.0f um2 of cells in %.0f um2, %.1f%% density (limit 60%%), %.1f%% of its cells inside (at least 90%%)" \
      $area $box_area $density $placed_share]
}

# MACROS
# Stream buffer mirrored with its pins east, packet buffer unmirrored with its pins west,
# flush with the core's east edge; every macro inside the core, on the manufacturing grid,
# apart from the others, and clear of standard cells by its keep-out.
set grid [expr {round([$tech getManufacturingGrid])}]
set legal 1
set detail ""
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { set expected MY }
    fakeregfile_64x64  { set expected R0 }
    default            { set expected "" }
  }
  if {[$inst getOrient] ne $expected} {
    set legal 0
    append detail " $name:[$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
    append detail " $name:outside"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    set legal 0
    append detail " $name:off-grid"
  }
  if {$expected eq "R0" && [$core xMax] - [$box xMax] > round(0.1 * $units)} {
    set legal 0
    append detail " $name:not-flush-east"
  }
}
verdict macro_orientation $legal "[llength $macros] macros, stream MY, packet R0 flush east$detail"

set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} { incr overlaps }
  }
}
verdict macro_overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs"

set halo [expr {round(1.0 * $units)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
      incr intruders
      break
    }
  }
}
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft_blockages }
}
verdict keep_outs [expr {$intruders == 0 && $soft_blockages >= [llength $macros]}] \
  "$intruders cells within 1 um of a macro, $soft_blockages pin-side soft blockages for [llength $macros] macros"

# PIN SIDES
set sides {
  west   {clk_core rst_core_n frl_data* frl_valid*}
  east   {cap_* trig_*}
  north  {pclk presetn apb_*}
  south  {scan_clk test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge } }
  }
  set box [$bterm getBBox]
  switch $side {
    west    { set on_side [expr {[$box xMin] == [$die xMin]}] }
    east    { set on_side [expr {[$box xMax] == [$die xMax]}] }
    north   { set on_side [expr {[$box yMax] == [$die yMax]}] }
    south   { set on_side [expr {[$box yMin] == [$die yMin]}] }
    default { set on_side 0 }
  }
  incr pins
  if {!$on_side} { lappend misplaced $name }
}
set clock_pin [[$block findBTerm clk_core] getBBox]
set clock_offset [expr {abs(([$clock_pin yMin] + [$clock_pin yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) / [$die dy]}]
if {$clock_offset > 0.05} { lappend misplaced clk_core(off-centre) }
verdict pin_sides [expr {![llength $misplaced]}] "$pins pins, [llength $misplaced] off their side [lrange $misplaced 0 9]"

# ROUTING LAYERS
# Signal pins and wires on M1 to M7, and the three host bands on M7 free of block wires and straps.
set m7 [$tech findLayer M7]
set top_level [$m7 getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
    }
  }
}
set bands_found {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
    lappend bands_found [list [$box xMin] [$box xMax]]
  }
}
set band_width 0
foreach band $bands_found { set band_width [expr {$band_width + [lindex $band 1] - [lindex $band 0]}] }
set band_share [expr {double($band_width) / [$die dx]}]

proc crosses_band {x0 x1 bands} {
  foreach band $bands {
    if {$x0 < [lindex $band 1] && [lindex $band 0] < $x1} { return 1 }
  }
  return 0
}
set straps_in_bands 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      if {[crosses_band [$box xMin] [$box xMax] $bands_found]} { incr straps_in_bands }
    }
  }
}
source [file join [file dirname [info script]] wire_shapes.tcl]
set wires_above 0
set wires_in_bands 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [wire_shapes $wire] {
    lassign $shape is_via layers xmin xmax
    if {$is_via} continue
    set level [[lindex $layers 0] getRoutingLevel]
    if {$level > $top_level} { incr wires_above }
    if {$level == $top_level && [crosses_band $xmin $xmax $bands_found]} { incr wires_in_bands }
  }
}
verdict routing_layers [expr {$high == 0 && $wires_above == 0 && $wires_in_bands == 0 && $straps_in_bands == 0 &&
                              [llength $bands_found] == 3 && $band_share >= 0.33}] \
  [format "%d pins and %d wires above M7; %d M7 bands covering %.1f%% of the width (a third), %d wires and %d straps in them" \
    $high $wires_above [llength $bands_found] [expr {100 * $band_share}] $wires_in_bands $straps_in_bands]

# FLOP TYPES
# Every flop is SDFHx1, except the reset synchronizers' flops with asynchronous reset, and
# the only latches are the chains' lockup latches. The unused spare flops and latches are
# counted apart; a used spare flop counts as SDFHx1 and a used spare latch as a lockup.
set scan 0
set synchronizers 0
set lockups 0
set spare_flops 0
set spare_latches 0
set used_flops 0
set used_lockups 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set unused [spare_is_unused $name]
  if {$unused && [regexp {^spare_g\d\d_dff_\d+$} $name] && [regexp {^SDFHx1_} $master]} {
    incr spare_flops
  } elseif {$unused && [regexp {^spare_g\d\d_latch_\d+$} $name] && [regexp {^DLLx1_} $master]} {
    incr spare_latches
  } elseif {[regexp {^SDFHx1_} $master] && !$unused} {
    incr scan
    incr used_flops [spare_is_used $name]
  } elseif {[regexp {^DFFASRHQN} $master] && [string match u_clock_reset/*rst* $name]} {
    incr synchronizers
  } elseif {[regexp {^DLLx[0-9]+_} $master] && ([string match scan_lockup_* $name] || [spare_is_used $name])} {
    incr lockups
    incr used_lockups [spare_is_used $name]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    lappend others "$name:$master"
  }
}
set used_detail [expr {[llength $used] ? ", $used_flops of the SDFHx1 and $used_lockups of the lockups used spares" : ""}]
verdict flop_types [expr {![llength $others] && $synchronizers <= 4}] \
  "$scan SDFHx1, $synchronizers reset synchronizer flops, $lockups lockup latches (DLL of any drive)$used_detail,\
  $spare_flops spare flops, $spare_latches spare latches, [llength $others] others [lrange $others 0 4]"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
