# deliberate test bug: spare groups planted by hand into a database that has none, with the
# names, mix, tie nets and map of flow/spares.tcl, at free sites on a grid over the core.
# Planted into the database ahead of the detailed-placement hook, the stitch in
# flow/scan_stitch.tcl must stop with "spare cells before the scan stitch".
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/frl_decoder/base/3_4_place_resized.odb"}]
set output_file [expr {[info exists ::env(SPARE_ODB)] ? $::env(SPARE_ODB) : $odb_file}]
set map_file [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : "build/faults/spare_map.tsv"}]
set group_count [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : 1}]
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 760 "[$inst getName] exists already"
  }
}

# ROW OCCUPANCY
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set row_base [lindex $rows 0 0]
set row_height [[lindex $rows 0 1] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set taken [dict create]
proc occupy {box} {
  global row_base row_height taken
  set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
  set last [expr {([$box yMax] - 1 - $row_base) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken [expr {$row_base + $index * $row_height}] [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { occupy [$inst getBBox] }
}
foreach blockage [$block getBlockages] { occupy [$blockage getBBox] }

# Nearest free, site-aligned span of a row to x, or "" when the row has none.
proc free_x {row x width} {
  global taken
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set spans [lsort -integer -index 0 [expr {[dict exists $taken [$row_box yMin]] ? [dict get $taken [$row_box yMin]] : {}}]]
  lappend spans [list [$row_box xMax] [$row_box xMax]]
  set start [$row_box xMin]
  set best ""
  foreach span $spans {
    lassign $span low high
    set first [expr {[$row_box xMin] + (($start - [$row_box xMin] + $site - 1) / $site) * $site}]
    set last [expr {$low - $width}]
    if {$first <= $last} {
      set candidate [expr {min($last, max($first, $x))}]
      set candidate [expr {[$row_box xMin] + (($candidate - [$row_box xMin]) / $site) * $site}]
      if {$candidate < $first} { incr candidate $site }
      if {$candidate <= $last && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
        set best $candidate
      }
    }
    set start [expr {max($start, $high)}]
  }
  return $best
}

proc place_near {inst x y} {
  global rows
  set width [[$inst getMaster] getWidth]
  set ordered [lsort -integer -index 0 [lmap entry $rows {list [expr {abs([lindex $entry 0] - $y)}] [lindex $entry 1]}]]
  foreach entry $ordered {
    set row [lindex $entry 1]
    set spot [free_x $row $x $width]
    if {$spot eq ""} continue
    set row_box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation $spot [$row_box yMin]
    $inst setPlacementStatus FIRM
    occupy [$inst getBBox]
    return
  }
  utl::error FLW 761 "no free site for [$inst getName]"
}

# GROUPS
# Group centres stand on a grid of about 22 um over the core, filled column by column.
set mix {
  inv INVx1_ASAP7_75t_R inv INVx2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R
  dff SDFHx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_R
}
set core [$block getCoreArea]
set pitch [expr {22 * $units}]
set columns [expr {max(1, [$core dx] / $pitch)}]
set grid_rows [expr {max(1, [$core dy] / $pitch)}]
set fixed_gates {}
for {set group 0} {$group < $group_count} {incr group} {
  set prefix [format spare_g%02d $group]
  set column [expr {$group / $grid_rows % $columns}]
  set x [expr {[$core xMin] + $pitch / 2 + $column * [$core dx] / $columns}]
  set y [expr {[$core yMin] + $pitch / 2 + ($group % $grid_rows) * [$core dy] / $grid_rows}]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tielo_0]
  set tie_net [odb::dbNet_create $block ${prefix}_tie0]
  [$tie findITerm L] connect $tie_net
  lappend fixed_gates $tie
  place_near $tie $x $y
  set group_mix $mix
  if {$group % 4 == 0} { lappend group_mix latch DLLx1_ASAP7_75t_R }
  set counts [dict create]
  foreach {kind master_name} $group_mix {
    dict incr counts $kind
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    if {$kind ni {dff latch}} { lappend fixed_gates $inst }
    place_near $inst $x $y
  }
}

# The supply pins are joined ahead of dont_touch, which global_connect respects.
global_connect
foreach inst $fixed_gates { $inst setDoNotTouch 1 }

# MAP
file mkdir [file dirname $map_file]
set stream [open $map_file w]
puts $stream "instance\tmaster\tx_um\ty_um\torient\tinputs"
set names [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}}]
foreach name [lsort $names] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]" : [continue]}
  }]
  puts $stream [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}] [$inst getOrient] \
    [expr {[llength $inputs] ? [join $inputs ,] : "-"}]]
}
close $stream
puts "$group_count spare groups planted, map in $map_file"
write_db $output_file
