# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# HOST BANDS ON M7
# A third of the M7 tracks over the block stays free for the host-interface buses, as
# three vertical bands of equal width, centred at one, three and five sixths of the die
# width. A routing blockage keeps block wires out of them, and no strap enters them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set band_width [expr {[$die dx] / 9}]
set strap_spans {}
set span_start [$die xMin]
foreach sixths {1 3 5} {
  set band_start [expr {[$die xMin] + $sixths * [$die dx] / 6 - $band_width / 2}]
  set band_end [expr {$band_start + $band_width}]
  odb::dbObstruction_create $block $m7 $band_start [$die yMin] $band_end [$die yMax]
  lappend strap_spans [list $span_start $band_start]
  set span_start $band_end
}
lappend strap_spans [list $span_start [$die xMax]]

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps fill the spans between the bands over the core, a pair every 10.8 um.
set core [$block getCoreArea]
set m7_pitch 10.8
set m7_width 0.544
set m7_spacing 0.4
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
foreach span $strap_spans {
  lassign $span start end
  set start [expr {max($start, [$core xMin])}]
  set end [expr {min($end, [$core xMax])}]
  set span_um [expr {($end - $start) / double($units)}]
  set pairs [expr {int(($span_um - $m7_pair - 1.0) / $m7_pitch) + 1}]
  if {$pairs < 1} continue
  set offset [expr {($start - [$core xMin]) / double($units) + ($span_um - ($pairs - 1) * $m7_pitch - $m7_pair) / 2}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [format %.3f $offset] -number_of_straps $pairs
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays between M6 and M7 break the via spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRIDS
# The macros' supply pins run on M4 and join the M5 straps above them.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
