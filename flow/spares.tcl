# SPARE GROUPS
# Each group stands in free row space near a point of a fixed grid, and is fixed before the
# last legalization, which then moves the logic around it. Its place is computed from the
# rows, the fixed cells and the blockages alone, never from where the placer put the logic.
# Builds of different netlists have still put most groups one site apart, so the map of each
# build is held to the committed one (flow/spare_map.tsv, make spare-check).
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# GROUP MIX
# Two rows side by side: the flop, the latch, the ties and the buffers below, the gates above.
set lower_cells {dff SDFHx1_ASAP7_75t_L latch DLLx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R inv INVx1_ASAP7_75t_R inv INVx2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R}
set upper_cells {nand2 NAND2x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R}

# MACRO COLUMNS
set stream_x_min Inf
set stream_x_max 0
set packet_x_min Inf
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      set stream_x_min [expr {min($stream_x_min, [$box xMin])}]
      set stream_x_max [expr {max($stream_x_max, [$box xMax])}]
    }
    fakeregfile_64x64 {
      set packet_x_min [expr {min($packet_x_min, [$box xMin])}]
    }
  }
}

# KEEP-CLEAR AREAS
# Port buffers stand within a few microns of the west, north and south core edges, and the
# east outputs' buffers against the packet column's pin keep-out, since their pins lie
# behind the column. Tree buffers are added beside the clock root at the die centre.
source [file join $::env(FRL_ROOT) flow bands.tcl]
set pin_keep_out [expr {round([dict get $bands pin_keep_out] * $units)}]
set strip [expr {4 * $units}]
set clear {}
lappend clear [list [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] [$core yMax]]
lappend clear [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $strip}]]
lappend clear [list [$core xMin] [expr {[$core yMax] - $strip}] [$core xMax] [$core yMax]]
lappend clear [list [expr {$packet_x_min - $pin_keep_out - $strip}] [$core yMin] [$core xMax] [$core yMax]]

set root_box {}
foreach pattern {u_clock_reset/u_core_mux/* u_clock_reset/u_pclk_mux/* u_clock_reset/u_div2_gate/* u_clock_reset/u_div4_gate/*} {
  foreach cell [get_cells $pattern] {
    set box [[$block findInst [get_full_name $cell]] getBBox]
    if {$root_box eq ""} { set root_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    lassign $root_box x0 y0 x1 y1
    set root_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$root_box eq ""} { utl::error FLW 740 "clock root cells not found" }
set root_margin [expr {5 * $units}]
lassign $root_box x0 y0 x1 y1
lappend clear [list [expr {$x0 - $root_margin}] [expr {$y0 - $root_margin}] [expr {$x1 + $root_margin}] [expr {$y1 + $root_margin}]]

# OBSTRUCTIONS
# Fixed cells (taps, macros, clock root), blockages and the keep-clear areas.
set obstructions $clear
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Orientation of the row segment at y that holds x to x + width, if that span is free.
# The hook is sourced inside a procedure, so the rows are passed in.
proc spare_span {segments row_height y x width near} {
  if {![dict exists $segments $y]} { return "" }
  set orient ""
  foreach segment [dict get $segments $y] {
    lassign $segment start end row_orient
    if {$start <= $x && $x + $width <= $end} { set orient $row_orient }
  }
  if {$orient eq ""} { return "" }
  foreach box $near {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $row_height > $y0} { return "" }
  }
  return $orient
}

# GRID
# Four columns between the west core edge and the stream column, one in the channel west of
# the east port buffers, and eight rows over the core height: a pitch of about 20 by 23 um.
# A cell west of the stream column is then within about 15 um of a group, and a cell beside
# the packet column within about 21 um.
set rows 8
set columns 4
set column_width [expr {($stream_x_min - [$core xMin]) / double($columns)}]
set row_pitch [expr {[$core dy] / double($rows)}]
set grid_x {}
for {set column 0} {$column < $columns} {incr column} {
  lappend grid_x [expr {[$core xMin] + ($column + 0.5) * $column_width}]
}
lappend grid_x [expr {($stream_x_max + $pin_keep_out + $packet_x_min - $pin_keep_out - $strip) / 2.0}]

set search [expr {12 * $units}]
set groups 0
set cells 0
set area 0.0
set untouchable {}
set map [open $::env(WORK_HOME)/spare_map.tsv w]
puts $map [join {instance master x_um y_um orient inputs} \t]
for {set row 0} {$row < $rows} {incr row} {
  foreach x_point $grid_x {
    set y_point [expr {[$core yMin] + ($row + 0.5) * $row_pitch}]
    set group [format spare_g%02d $groups]
    set tie_net [odb::dbNet_create $block ${group}_tie0]
    set lower {}
    set upper {}
    set kinds {}
    foreach {side members} [list lower $lower_cells upper $upper_cells] {
      foreach {kind master_name} $members {
        if {$kind eq "latch" && $groups % 4 != 0} continue
        set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        dict set kinds $kind [expr {$index + 1}]
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${group}_${kind}_$index]
        lappend $side $inst
      }
    }
    set lower_width 0
    foreach inst $lower { incr lower_width [[$inst getMaster] getWidth] }
    set upper_width 0
    foreach inst $upper { incr upper_width [[$inst getMaster] getWidth] }

    # PLACE
    # The nearest pair of rows and site to the grid point where both spans are free.
    set near {}
    foreach box $obstructions {
      lassign $box x0 y0 x1 y1
      if {$x1 < $x_point - 2 * $search || $x0 > $x_point + 2 * $search} continue
      if {$y1 < $y_point - 2 * $search || $y0 > $y_point + 2 * $search} continue
      lappend near $box
    }
    set candidates {}
    dict for {y list} $segments {
      if {abs($y - $y_point) <= $search} { lappend candidates [list [expr {abs($y - $y_point)}] $y] }
    }
    set width [expr {max($lower_width, $upper_width)}]
    set start [expr {[$core xMin] + round(($x_point - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
    set found 0
    foreach candidate [lsort -real -index 0 [lsort -integer -index 1 $candidates]] {
      set y [lindex $candidate 1]
      for {set step 0} {$step * $site_width <= $search && !$found} {incr step} {
        foreach x [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
          set lower_orient [spare_span $segments $row_height $y $x $lower_width $near]
          set upper_orient [spare_span $segments $row_height [expr {$y + $row_height}] $x $upper_width $near]
          if {$lower_orient ne "" && $upper_orient ne ""} {
            set found 1
            break
          }
        }
      }
      if {$found} break
    }
    if {!$found} { utl::error FLW 741 "no free row space for $group near [expr {$x_point / $units}] [expr {$y_point / $units}] um" }
    foreach members [list $lower $upper] orient [list $lower_orient $upper_orient] y_row [list $y [expr {$y + $row_height}]] {
      set x_cell $x
      foreach inst $members {
        $inst setOrient $orient
        $inst setLocation $x_cell $y_row
        $inst setPlacementStatus FIRM
        set x_cell [expr {$x_cell + [[$inst getMaster] getWidth]}]
      }
    }

    # TIES
    # Every input is held low by the group's TIELO and every other output is left open.
    # The flop is not dont_touch, because the tree builder stops on a dont_touch flop
    # (ODB-0370); its tied clock keeps it out of every tree.
    foreach inst [concat $lower $upper] {
      set inputs {}
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
          lappend inputs [$mterm getName]=[$tie_net getName]
        } elseif {[string match TIELO* [[$inst getMaster] getName]]} {
          $iterm connect $tie_net
        }
      }
      if {![string match *_dff_* [$inst getName]]} { lappend untouchable $inst }
      lassign [$inst getLocation] x_cell y_cell
      puts $map [join [list [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {$x_cell / double($units)}]] [format %.3f [expr {$y_cell / double($units)}]] \
        [$inst getOrient] [expr {[llength $inputs] ? [join [lsort $inputs] ,] : "-"}]] \t]
      incr cells
      set area [expr {$area + [[$inst getMaster] getArea] / double($units * $units)}]
    }
    lappend untouchable $tie_net
    incr groups
  }
}
close $map

# DONT TOUCH
# Supplies first: global_connect skips a dont_touch instance (ODB-0383).
global_connect
foreach object $untouchable { $object setDoNotTouch 1 }
utl::info FLW 742 [format "%d spare groups, %d cells, %.1f um2" $groups $cells $area]
