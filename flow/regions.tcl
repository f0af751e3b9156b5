# UNIT REGIONS
# Each unit is placed in its band of the floorplan (flow/bands.tcl) by a region that binds
# its cells during both global placements. The regions are removed after them
# (flow/release_regions.tcl), so that repair buffers, the clock tree and legalization are
# free.
source [file join [file dirname [info script]] bands.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x_min [expr {[$core xMin] / double($units)}]
set core_y_min [expr {[$core yMin] / double($units)}]
set core_y_max [expr {[$core yMax] / double($units)}]
set pin_keep_out [dict get $bands pin_keep_out]

# Macro columns bound the middle band and the channel.
set stream_x_min Inf
set stream_x_max 0
set packet_x_min Inf
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      set stream_x_min [expr {min($stream_x_min, [$box xMin] / double($units))}]
      set stream_x_max [expr {max($stream_x_max, [$box xMax] / double($units))}]
    }
    fakeregfile_64x64 {
      set packet_x_min [expr {min($packet_x_min, [$box xMin] / double($units))}]
    }
  }
}

set west_x_max [dict get $bands west_x_max]
set middle_x_max [expr {$stream_x_min - [dict get $bands macro_keep_out]}]
set region_boxes [dict create \
  west         [list $core_x_min $core_y_min $west_x_max $core_y_max] \
  middle_north [list $west_x_max [dict get $bands middle_y_split] $middle_x_max $core_y_max] \
  middle_south [list $west_x_max $core_y_min $middle_x_max [dict get $bands middle_y_split]] \
  channel      [list [expr {$stream_x_max + $pin_keep_out}] $core_y_min [expr {$packet_x_min - $pin_keep_out}] $core_y_max]]

set unit_region {}
dict for {name box} $region_boxes {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
  set group [odb::dbGroup_create $region $name]
  foreach unit [dict get $bands units $name] { dict set unit_region $unit $group }
  set density [expr {[dict get $bands area $name] / (($x1 - $x0) * ($y1 - $y0))}]
  utl::info FLW 21 [format "region %s: %.1f x %.1f um, %.0f um2 of cells, %.0f%% density" \
    $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] [dict get $bands area $name] [expr {100 * $density}]]
}

foreach inst [$block getInsts] {
  set prefix [lindex [split [$inst getName] /] 0]
  if {[dict exists $unit_region $prefix]} { [dict get $unit_region $prefix] addInst $inst }
}

# PORT REGISTERS
# A register that drives an east output, wherever its unit stands, joins the channel, so
# that the port's budget is not spent on a wire across the die (the trig_phase registers
# of clock_reset, for one).
set channel_group [lindex [[$block findRegion channel] getGroups] 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(cap|trig)_} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[$driver getGroup] ne "NULL"} { [$driver getGroup] removeInst $driver }
    $channel_group addInst $driver
  }
}

# CLOCK AND RESET REGISTERS
# The phase counter, the divider toggles and the reset synchronizers of clock_reset join the
# region that holds the die centre, beside the clock root. Left free, the placer drew some
# of them to the die's edges, 110 um from their tree, where their clock pins missed the
# slew limit (runs/cts-7.rst).
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set centre_group ""
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$box xMin] <= $centre_x && $centre_x <= [$box xMax] && [$box yMin] <= $centre_y && $centre_y <= [$box yMax]} {
      set centre_group [lindex [$region getGroups] 0]
    }
  }
}
if {$centre_group eq ""} {
  utl::error FLW 23 "no region holds the die centre"
}
foreach inst [$block getInsts] {
  if {![string match u_clock_reset/* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
  if {![[$inst getMaster] isSequential]} continue
  $centre_group addInst $inst
}

# CLOCK ROOT
# The clock muxes and the two divider gates stand at the die centre, where the trees start.
set root_cells {}
foreach pattern {u_clock_reset/u_core_mux/* u_clock_reset/u_pclk_mux/* u_clock_reset/u_div2_gate/* u_clock_reset/u_div4_gate/*} {
  foreach cell [get_cells $pattern] { lappend root_cells [$block findInst [get_full_name $cell]] }
}
set row ""
foreach candidate [$block getRows] {
  set row_box [$candidate getBBox]
  if {[$row_box xMin] > $centre_x || [$row_box xMax] < $centre_x + 20 * $units} continue
  set distance [expr {abs([$row_box yMin] - $centre_y)}]
  if {$row eq "" || $distance < $best} {
    set row $candidate
    set best $distance
  }
}
set row_box [$row getBBox]
set site_width [[$row getSite] getWidth]

# Cells already in the row (taps) are stepped over.
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
  lappend taken [list [$box xMin] [$box xMax]]
}
set x [expr {[$row_box xMin] + (($centre_x - [$row_box xMin]) / $site_width) * $site_width}]
foreach inst $root_cells {
  set width [[$inst getMaster] getWidth]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span start end
    if {$x < $end && $x + $width > $start} {
      set x [expr {[$row_box xMin] + (($end - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend taken [list $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
}
utl::info FLW 22 "placed [llength $root_cells] clock root cells at the die centre"
