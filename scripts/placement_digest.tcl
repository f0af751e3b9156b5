set odb_file [expr {[info exists ::env(DIGEST_ODB)] ? $::env(DIGEST_ODB) : ""}]
set gds_file [expr {[info exists ::env(DIGEST_GDS)] ? $::env(DIGEST_GDS) : ""}]
set digest_file [expr {[info exists ::env(DIGEST_FILE)] ? $::env(DIGEST_FILE) : ""}]
set python [expr {[info exists ::env(DIGEST_PYTHON)] ? $::env(DIGEST_PYTHON) : "python3"}]
if {$digest_file eq ""} {
  puts "FAIL digest: DIGEST_FILE is not set"
  exit 1
}
if {![file isfile $odb_file] || [catch {read_db $odb_file} error]} {
  puts "FAIL digest: cannot read the database ($odb_file)"
  exit 1
}
set block [ord::get_db_block]

# BASE LAYERS
if {[catch {exec $python [file join [file dirname [info script]] base_layer_hash.py] $gds_file 2>@1} base_lines]} {
  puts $base_lines
  puts "FAIL digest: no hash of the base layers of $gds_file"
  exit 1
}
foreach line [split $base_lines \n] {
  if {![regexp {^base_(layer\t[0-9]+/[0-9]+\t[0-9]+|hash)\t[0-9a-f]{64}$} $line]} {
    puts "FAIL digest: unparsed line from the base-layer hash: $line"
    exit 1
  }
}

# INSTANCES
# Every instance, taps and fill included, in database units at its lower-left corner.
set counts [dict create standard_cells 0 spares 0 taps 0 fill 0 macros 0]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
  } elseif {[$master getType] eq "CORE_SPACER"} {
    dict incr counts fill
  } elseif {[string match spare_* [$inst getName]]} {
    dict incr counts spares
  } else {
    dict incr counts standard_cells
  }
  lassign [$inst getLocation] x y
  lappend rows [join [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]] \t]
}
if {![llength $rows]} {
  puts "FAIL digest: no instance in $odb_file"
  exit 1
}

# DIGEST
# Written through gzip -n, which leaves out the name and time, so that the same
# database gives the same bytes.
proc box {rect} { return "[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]" }

file mkdir [file dirname $digest_file]
set out [open "| gzip -n > $digest_file" w]
puts $out "design\t[$block getName]"
puts $out "units\t[$block getDbUnitsPerMicron]"
puts $out "die\t[box [$block getDieArea]]"
puts $out "core\t[box [$block getCoreArea]]"
puts $out "instances\t[llength $rows]"
dict for {kind count} $counts {
  puts $out "$kind\t$count"
}
puts $out $base_lines
puts $out "instance\tmaster\tx\ty\torient\tstatus"
puts $out [join [lsort $rows] \n]
close $out

puts "DIGEST [file tail $odb_file]: [llength $rows] instances ([join [lmap {kind count} $counts {string cat "$count $kind"}] {, }])"
puts "DIGEST [lindex [split $base_lines \n] end]"
puts "DIGEST written to $digest_file"
