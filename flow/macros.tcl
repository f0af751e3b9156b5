# MACRO COLUMNS
# The stream buffer stands in a column east of the middle band, mirrored so that its pins
# face east into the channel. The packet buffer stands in a column flush with the core's
# east edge, with its pins facing west into the same channel. Each column is spread evenly
# over the core height, so that the gaps between macros stay open for routing across it.
global block units core_y_min core_height row_height
source [file join [file dirname [info script]] bands.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x_min [expr {[$core xMin] / double($units)}]
set core_x_max [expr {[$core xMax] / double($units)}]
set core_y_min [expr {[$core yMin] / double($units)}]
set core_y_max [expr {[$core yMax] / double($units)}]
set core_height [expr {$core_y_max - $core_y_min}]
set row_height 0.270
set site_width 0.054

proc macro_column {names x orientation} {
  global block core_y_min core_height row_height units
  set heights 0.0
  foreach name $names {
    set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($units)}]
    set heights [expr {$heights + $height}]
  }
  set gap [expr {($core_height - $heights) / ([llength $names] + 1)}]
  set y [expr {$core_y_min + $gap}]
  foreach name $names {
    set inst [$block findInst $name]
    set height [expr {[[$inst getMaster] getHeight] / double($units)}]
    set y_row [expr {$core_y_min + round(($y - $core_y_min) / $row_height) * $row_height}]
    place_macro -macro_name $name -location [list $x $y_row] -orientation $orientation
    set y [expr {$y + $height + $gap}]
  }
}

set stream_names {}
set packet_names {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend stream_names [$inst getName] }
    fakeregfile_64x64  { lappend packet_names [$inst getName] }
  }
}
set stream_names [lsort -dictionary $stream_names]
set packet_names [lsort -dictionary $packet_names]
if {[llength $stream_names] != 4 || [llength $packet_names] != 5} {
  utl::error FLW 10 "expected 4 stream and 5 packet macros, found [llength $stream_names] and [llength $packet_names]"
}

set macro_width [expr {[[[$block findInst [lindex $stream_names 0]] getMaster] getWidth] / double($units)}]
set stream_x [expr {$core_x_min + round(([dict get $bands stream_x] - $core_x_min) / $site_width) * $site_width}]
set packet_x [expr {$core_x_min + floor(($core_x_max - $macro_width - $core_x_min) / $site_width) * $site_width}]

# Buffer word 0 stands at the north end of each column.
macro_column [lreverse $stream_names] $stream_x MY
macro_column [lreverse $packet_names] $packet_x R0

# KEEP-OUTS
# Rows are cut within the tapcell halo around each macro. On the pin side a soft blockage
# keeps ordinary logic back, so that the hold buffers of the macro inputs find room next to
# the pins.
set pin_keep_out [dict get $bands pin_keep_out]
foreach name [concat $stream_names $packet_names] {
  set box [[$block findInst $name] getBBox]
  if {[lsearch -exact $stream_names $name] >= 0} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + round($pin_keep_out * $units)}]
  } else {
    set x0 [expr {[$box xMin] - round($pin_keep_out * $units)}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}
