set failures 0
proc verdict {passed item detail} {
  global failures
  if {!$passed} { incr failures }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item $detail"
}

set odb_file [expr {[info exists ::env(CELLS_ODB)] ? $::env(CELLS_ODB) : ""}]
if {![file exists $odb_file]} {
  verdict 0 cells/database "CELLS_ODB is not set or not found ($odb_file)"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# USED SPARES
source [file join [file dirname [info script]] spare_map.tcl]
if {[catch {spare_used_load flow/spare_map.tsv} used]} {
  verdict 0 cells/used_spares $used
  puts "CELL CHECK FAILED: $failures items"
  exit 1
}

set units [$block getDbUnitsPerMicron]

# KINDS
# Fill, decap and tap cells and the macros are counted apart and left out of the share.
# Ties count as logic. The unused spares are a kind of their own and count in the share;
# a used spare counts as the cell it is.
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} $name]} { return tap }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} { return fill }
  if {[regexp {^ICG} $name]} { return "clock gate" }
  if {[regexp {^(DHL|DLL)} $name]} { return latch }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} { return flop }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} { return "buffer/inverter" }
  return logic
}

set counts {}
set areas {}
set flavours {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[spare_is_unused [$inst getName]] ? "spare" : [cell_kind $master]}]
  dict incr counts $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) +
                              [$master getArea] / double($units * $units)}]
  if {$kind in {macro tap fill}} continue
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr flavours SLVT }
    {_ASAP7_75t_L$}  { dict incr flavours LVT }
    {_ASAP7_75t_R$}  { dict incr flavours RVT }
    default          { lappend unknown [$master getName] }
  }
}

puts "CELLS OF [file tail $odb_file]"
puts [format "%-18s %8s %12s" kind cells "area (um2)"]
set counted 0
set counted_area 0.0
foreach kind {flop latch "clock gate" "buffer/inverter" logic spare} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set area [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
  puts [format "%-18s %8d %12.1f" $kind $count $area]
  incr counted $count
  set counted_area [expr {$counted_area + $area}]
}
puts [format "%-18s %8d %12.1f" "standard cells" $counted $counted_area]
foreach kind {fill tap macro} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set area [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
  puts [format "%-18s %8d %12.1f   not counted" $kind $count $area]
}

# THRESHOLD FLAVOURS
puts ""
puts [format "%-18s %8s %8s" flavour cells share]
foreach flavour {SLVT LVT RVT} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts [format "%-18s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / max(1, $counted)}]]
}
puts ""

verdict [expr {![llength $unknown]}] cells/flavour "[llength $unknown] cells of no known flavour [lsort -unique $unknown]"
verdict [expr {$counted > 0}] cells/count "$counted standard cells counted[expr {[llength $used] ? ", [llength $used] used spares among them by kind" : ""}]"
set slvt [expr {[dict exists $flavours SLVT] ? [dict get $flavours SLVT] : 0}]
set share [expr {100.0 * $slvt / max(1, $counted)}]
verdict [expr {$counted > 0 && $share <= 25.0}] cells/slvt [format "%.1f%% <= 25.0%% (%d of %d cells)" $share $slvt $counted]

if {$failures} {
  puts "CELL CHECK FAILED: $failures items"
  exit 1
}
puts "CELL CHECK PASSED"
