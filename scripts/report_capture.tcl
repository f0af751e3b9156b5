if {![info exists ::env(REPORT_ODB)] || ![file exists $::env(REPORT_ODB)]} {
  puts "FAIL capture: no database in REPORT_ODB"
  exit 1
}
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL capture: $::env(REPORT_ODB) holds no block"
  exit 1
}
set units [$block getDbUnitsPerMicron]
set count [expr {[info exists ::env(REPORT_COUNT)] ? $::env(REPORT_COUNT) : 10}]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# LOADS THROUGH REPEATERS
# Repair buffers split a flop's output net, so each net is followed through buffers to the
# pins that the logic sees, and the buffers on the way are counted.
proc final_loads {net} {
  set loads {}
  set buffers 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? [signal_output $inst] : "NULL"}]
      if {$output eq "NULL"} {
        lappend loads $iterm
      } else {
        incr buffers
        lappend pending [$output getNet]
      }
    }
  }
  return [list $loads $buffers]
}

# CAPTURE DRAIN FLOPS
set rows {}
set flops 0
foreach inst [$block getInsts] {
  if {![string match u_capture_drain/* [$inst getName]]} continue
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  incr flops
  set output [signal_output $inst]
  if {$output eq "NULL"} continue
  lassign [final_loads [$output getNet]] loads buffers
  if {![llength $loads]} continue

  lassign [pin_xy $output] x0 y0
  set x_min $x0
  set x_max $x0
  set y_min $y0
  set y_max $y0
  set far -1
  set far_load ""
  set names {}
  foreach load $loads {
    lassign [pin_xy $load] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    lappend names $name
    if {$distance > $far} {
      set far $distance
      set far_load $load
    }
  }
  set hpwl [expr {($x_max - $x_min + $y_max - $y_min) / double($units)}]
  set kind [expr {[[$far_load getMTerm] getName] eq "SI" ? "scan" : "functional"}]
  lappend rows [list $hpwl [expr {$far / double($units)}] $buffers [$inst getName] \
    "[[$far_load getInst] getName]/[[$far_load getMTerm] getName]" $kind $names]
}
if {!$flops || ![llength $rows]} {
  puts "FAIL capture: no u_capture_drain flop with a connected output in $::env(REPORT_ODB)"
  exit 1
}

# FARTHEST LOADS
set rows [lsort -real -decreasing -index 1 $rows]
set buffered 0
set total_buffers 0
foreach row $rows {
  if {[lindex $row 2] > 0} {
    incr buffered
    incr total_buffers [lindex $row 2]
  }
}
puts "CAPTURE DRAIN FLOP OUTPUTS in $::env(REPORT_ODB)"
puts [format "%d flops, %d output nets, %d of them buffered with %d buffers" $flops [llength $rows] $buffered $total_buffers]
puts [format "%-4s %8s %8s %8s  %-11s %s" rank hpwl_um far_um buffers far_load driver]
set rank 0
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row hpwl far buffers driver far_load kind names
  puts [format "%-4d %8.1f %8.1f %8d  %-11s %s" [incr rank] $hpwl $far $buffers $kind $driver]
  set shown [join [lrange $names 0 5] ", "]
  if {[llength $names] > 6} { append shown " and [expr {[llength $names] - 6}] more" }
  puts "     far load $far_load; [llength $names] loads: $shown"
}
