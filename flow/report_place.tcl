source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(REPORT_ODB)
set ::env(FRL_ROOT) [pwd]
# Func mode as signed off: scan flops, clock gates, derates and uncertainty, with ideal
# clocks before the tree.
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SETUP BY CLOCK
proc slack_summary {paths} {
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  return [list $worst $total [llength $paths]]
}

puts "SETUP AT SS (ps)"
puts [format "%-24s %10s %12s %10s" group wns tns endpoints]
foreach group {clk_core clk_div2 clk_div4 pclk} {
  set paths [find_timing_paths -path_group $group -corner slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  lassign [slack_summary $paths] worst total count
  puts [format "%-24s %10.1f %12.1f %10d" $group $worst $total $count]
}
foreach {from to} {clk_core clk_div2 clk_div2 clk_core clk_core clk_div4 clk_div4 clk_core clk_div2 clk_div4 clk_div4 clk_div2 pclk clk_core clk_core pclk} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -corner slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  lassign [slack_summary $paths] worst total count
  if {$worst eq ""} { set worst NaN }
  puts [format "%-24s %10s %12.1f %10d" "$from to $to" $worst $total $count]
}

# HOLD AT FF
set hold_paths [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 1]
puts [format "hold WNS at FF: %.1f ps" [get_property [lindex $hold_paths 0] slack]]

# WORST PATHS
# Start, end and logic depth of the worst setup paths, for re-pipelining.
puts "\nWORST SETUP PATHS"
foreach path [find_timing_paths -corner slow -sort_by_slack -group_path_count 12 -endpoint_path_count 1] {
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_buffer] &&
        ![get_property [get_cells -of_objects $pin] is_inverter]} {
      incr levels
    }
  }
  puts [format "%8.1f ps  %3d levels  %s -> %s" [get_property $path slack] [expr {$levels - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# CELLS AND AREA BY UNIT
puts "\nCELLS BY UNIT"
set cells {}
set areas {}
set total_cells 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set unit [lindex [split [$inst getName] /] 0]
  if {![string match u_* $unit] || [$master isBlock]} { set unit [expr {[$master isBlock] ? "macros" : "other"}] }
  set area [expr {[$master getArea] / double($units * $units)}]
  dict incr cells $unit
  dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
  incr total_cells
  set total_area [expr {$total_area + $area}]
}
foreach unit [lsort [dict keys $cells]] {
  puts [format "%-20s %8d %10.1f" $unit [dict get $cells $unit] [dict get $areas $unit]]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]
puts [format "%-20s %8d %10.1f" total $total_cells $total_area]
puts [format "utilization %.1f%% of a %.1f um2 core" [expr {100 * $total_area / $core_area}] $core_area]
