source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(REPORT_ODB)
set ::env(FRL_ROOT) [pwd]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Func mode as signed off, with the tree's propagated clocks, at one corner.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
set corner $::env(FLOW_CORNER)

# SLACK BY CLOCK
set delay [expr {$corner eq "slow" ? "max" : "min"}]
puts "[expr {$delay eq "max" ? "SETUP" : "HOLD"}] AT [string toupper $corner] (ps)"
puts [format "%-24s %10s %12s %10s" group wns tns failing]
foreach group {clk_core clk_div2 clk_div4 pclk} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $group -path_delay $delay -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    set total [expr {$total + $slack}]
    incr failing
  }
  if {$worst eq ""} { set worst [get_property [lindex [find_timing_paths -path_group $group -path_delay $delay] 0] slack] }
  puts [format "%-24s %10.1f %12.1f %10d" $group $worst $total $failing]
}

# CLOCK LATENCY AND SKEW
puts "\nCLOCK LATENCY"
report_clock_latency
puts "\nSKEW"
report_clock_skew -[expr {$delay eq "max" ? "setup" : "hold"}]

# WORST PATHS
puts "\nWORST PATHS"
foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
  puts [format "%8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
