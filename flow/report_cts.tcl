source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(REPORT_ODB)
set ::env(FRL_ROOT) [pwd]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Func mode as signed off, with the tree's propagated clocks.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# SLACK BY CLOCK
puts "SLACK (ps): setup at SS, hold at FF"
puts [format "%-24s %10s %12s %10s %12s" group setup_wns setup_tns hold_wns hold_tns]
foreach group {clk_core clk_div2 clk_div4 pclk} {
  set row {}
  foreach {delay corner} {max slow min fast} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_group $group -path_delay $delay -corner $corner -sort_by_slack \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      set total [expr {$total + $slack}]
    }
    if {$worst eq ""} { set worst 0.0 }
    lappend row [format %.1f $worst] [format %.1f $total]
  }
  puts [format "%-24s %10s %12s %10s %12s" $group {*}$row]
}

# CLOCK LATENCY AND SKEW
foreach corner {slow fast} {
  puts "\nCLOCK LATENCY AT [string toupper $corner]"
  report_clock_latency -corner $corner
}
puts "\nSKEW AT SS"
report_clock_skew -setup -corner slow

# WORST PATHS
puts "\nWORST SETUP PATHS AT SS"
foreach path [find_timing_paths -corner slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
  puts [format "%8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
