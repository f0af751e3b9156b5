# FLOORPLAN BANDS
# The data flow runs west to east: a west band for deskew, framing and classification, a
# middle band for the trigger and APB (north) and the island path and video packer (south),
# the stream-buffer column, a channel for both buffers' write registers, the drain and the
# capture registers, and the packet-buffer column at the east edge of the core. Each band is
# sized from its units' cell area so that its density stays at or under 55%. The cells of
# no unit (clock root, phase counter, top-level glue) are counted into the middle band.
global bands
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

dict set bands target_density 0.55
dict set bands pin_keep_out 3.0
dict set bands macro_keep_out 2.0
dict set bands units {
  west          {u_lane_deskew u_framer u_classifier}
  middle_north  {u_trigger u_apb_regs}
  middle_south  {u_island_gather u_bch_correct u_video_packer}
  channel       {u_capture_drain u_packet_writer}
}

# Cell area of each region's units, and of all other standard cells
set unit_region {}
dict for {region names} [dict get $bands units] {
  foreach name $names { dict set unit_region $name $region }
  dict set bands area $region 0.0
}
dict set bands area other 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set prefix [lindex [split [$inst getName] /] 0]
  set region [expr {[dict exists $unit_region $prefix] ? [dict get $unit_region $prefix] : "other"}]
  dict set bands area $region [expr {[dict get $bands area $region] + [$master getArea] / double($units * $units)}]
}

set core_x_min [expr {[$core xMin] / double($units)}]
set core_x_max [expr {[$core xMax] / double($units)}]
set core_y_min [expr {[$core yMin] / double($units)}]
set core_y_max [expr {[$core yMax] / double($units)}]
set core_height [expr {$core_y_max - $core_y_min}]
set density [dict get $bands target_density]

# West band
set west_width [expr {[dict get $bands area west] / ($density * $core_height)}]
dict set bands west_x_max [expr {$core_x_min + $west_width}]

# Middle band, split between north and south in proportion to their areas
set north_area [dict get $bands area middle_north]
set south_area [dict get $bands area middle_south]
set middle_width [expr {($north_area + $south_area + [dict get $bands area other]) / ($density * $core_height)}]
dict set bands middle_x_max [expr {[dict get $bands west_x_max] + $middle_width}]
dict set bands middle_y_split [expr {$core_y_min + $core_height * $south_area / ($north_area + $south_area)}]

# Macro columns: the stream column follows the middle band, the packet column closes the core.
dict set bands stream_x [expr {[dict get $bands middle_x_max] + [dict get $bands macro_keep_out]}]
dict set bands core_x_max $core_x_max
