set failures 0
proc verdict {passed item detail} {
  global failures
  if {!$passed} { incr failures }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item $detail"
}

# A section that stops on a Tcl or tool error fails, and the report goes on with the next.
proc section {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict 0 $name "could not be computed: [lindex [split $message \n] 0]"
  }
}

# SESSION
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : ""}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : ""}]
set odb_file [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : ""}]
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set run "$mode/$corner"
if {$corner ni {slow fast typical} || $mode ni {func shift} || ![file exists $odb_file] ||
    ($spef_file ne "" && ![file exists $spef_file])} {
  verdict 0 clock/$run "needs FLOW_CORNER slow, fast or typical, CLOCK_MODE func or shift, CLOCK_ODB and an existing CLOCK_SPEF if set"
  exit 1
}
source [file join [file dirname [info script]] spare_map.tcl]
if {[catch {spare_used_load flow/spare_map.tsv} used]} {
  verdict 0 clock/$run/used_spares $used
  exit 1
}

# The flow knows the slow and fast corners only. The typical corner is read here for the
# clock slew limit, which is stated at TT.
if {$corner eq "typical"} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    foreach file [list AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
                    OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib \
                    SIMPLE_${flavour}_TT_nldm_211120.lib.gz] {
      read_liberty $library_dir/asap7sc7p5t_$file
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} { read_liberty $library_dir/$macro.lib }
} else {
  source [file join [file dirname [info script]] .. flow libraries.tcl]
}
read_db $odb_file
set ::env(FRL_ROOT) [pwd]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift mode
# every register behind a gate would read as unclocked. The SE pins are set to 0 in this
# session only, which leaves the CLK to GCLK delay as it is.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -hierarchical */u_icg/SE]
}

# Latencies are physical figures, so the derates for on-chip variation are taken out.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

source [file join [file dirname [info script]] report_inputs.tcl]
set parasitics [read_parasitics $spef_file]
set database [database_name $odb_file]
puts "CLOCK REPORT $mode mode, $corner corner, $database, parasitics from $parasitics (ps)"

# TREES
# Each tree is traced from its root through buffers, inverters and clock gates. The clk_core
# tree stops at the divider gates, which are the roots of the divided trees. In shift mode
# scan_clk drives all four, and the names stand for the trees of these roots.
set roots {
  clk_core u_clock_reset/u_core_mux/u_mux/Y
  clk_div2 u_clock_reset/u_div2_gate/u_icg/GCLK
  clk_div4 u_clock_reset/u_div4_gate/u_icg/GCLK
  pclk     u_clock_reset/u_pclk_mux/u_mux/Y
}
set divider_gates {u_clock_reset/u_div2_gate/u_icg u_clock_reset/u_div4_gate/u_icg}

proc trace_tree {tree root_name} {
  global divider_gates sink_tree sink_kind cell_sinks
  set found {}
  set others {}
  set pending [list [get_pins $root_name]]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    # The builder's dummy loads leave outputs without a net.
    set net [get_nets -quiet -of_objects [lindex $pending $index]]
    if {![llength $net] || $net eq "NULL"} continue
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set cell_name [get_full_name $cell]
      if {$cell_name in $divider_gates} continue
      set master [[ord::get_db] findMaster [get_property $cell ref_name]]
      set pin_name [get_property $load lib_pin_name]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] ||
          ([get_property $cell is_clock_gate] && $pin_name eq "CLK")} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
        continue
      }
      if {[$master isBlock]} {
        set kind macro
      } elseif {$pin_name eq "CLK"} {
        set kind [expr {[regexp {^(DHL|DLL)} [$master getName]] ? "latch" : "flop"}]
      } else {
        lappend others [get_full_name $load]
        continue
      }
      set pin_name [get_full_name $load]
      set sink_tree($pin_name) $tree
      set sink_kind($pin_name) $kind
      lappend cell_sinks($cell_name) $pin_name
      lappend found $pin_name
    }
  }
  return [list $found $others]
}

proc statistics {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

set tree_sinks {}
set arrival [dict create]
section trees/$run {
  foreach {tree root} $roots {
    lassign [trace_tree $tree $root] sinks others
    dict set tree_sinks $tree $sinks
    if {[llength $others]} {
      puts "NOTE $tree reaches [llength $others] pins that are not register clock pins: [lrange $others 0 4]"
    }
  }
}

# ARRIVALS
# The rising clock at each register clock pin, latest of its arrivals.
puts "\nARRIVAL AT THE REGISTERS"
puts [format "%-10s %-7s %7s %8s %8s %8s %8s %8s" tree kind sinks min mean max spread slew]
set tree_figures {}
set scan_arrivals {}
foreach {tree root} $roots {
  section sinks/$run/$tree {
    set sinks [expr {[dict exists $tree_sinks $tree] ? [dict get $tree_sinks $tree] : {}}]
    set unclocked {}
    set by_kind {}
    set all_arrivals {}
    set slew_worst 0.0
    set slew_pin ""
    set latest_pin ""
    foreach pin $sinks {
      set time [get_property [get_pins $pin] arrival_max_rise]
      if {![string is double -strict $time] || abs($time) > 1e6} {
        lappend unclocked $pin
        continue
      }
      dict set arrival $pin $time
      dict lappend by_kind $sink_kind($pin) $time
      if {$latest_pin eq "" || $time > [dict get $arrival $latest_pin]} { set latest_pin $pin }
      lappend all_arrivals $time
      set slew [get_property [get_pins $pin] slew_max]
      if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin $pin
      }
    }
    verdict [expr {[llength $all_arrivals] > 0 && ![llength $unclocked]}] sinks/$run/$tree \
      "[llength $all_arrivals] clocked, [llength $unclocked] without a clock arrival [lrange $unclocked 0 2]"
    if {[llength $all_arrivals]} {
      foreach kind {flop latch macro} {
        if {![dict exists $by_kind $kind]} continue
        lassign [statistics [dict get $by_kind $kind]] low mean high
        puts [format "%-10s %-7s %7d %8.1f %8.1f %8.1f %8.1f" $tree $kind [llength [dict get $by_kind $kind]] \
          $low $mean $high [expr {$high - $low}]]
      }
      lassign [statistics $all_arrivals] low mean high
      puts [format "%-10s %-7s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $tree all [llength $all_arrivals] \
        $low $mean $high [expr {$high - $low}] $slew_worst]
      dict set tree_figures $tree [list $low $mean $high $slew_worst $latest_pin $slew_pin]
      lappend scan_arrivals {*}$all_arrivals
    }
  }
}

# USED SPARES
# Unused spares hold their clock pins on tie nets, off every tree. A spare flop or latch
# that the ECO uses must be a clocked sink like any other register.
if {[llength $used]} {
  section spares/$run {
    set registers 0
    set unclocked {}
    foreach name [lsort $used] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
      incr registers
      set pin $name/CLK
      if {[info exists sink_tree($pin)] && [dict exists $arrival $pin]} {
        puts [format "NOTE spares/%s %s on %s at %.1f ps" $run $pin $sink_tree($pin) [dict get $arrival $pin]]
      } else {
        lappend unclocked $pin
      }
    }
    verdict [expr {![llength $unclocked]}] spares/$run \
      "$registers used spare registers, [llength $unclocked] not clocked by a tree [lrange $unclocked 0 2]"
  }
}

# OFFSET OF THE MEANS
puts "\nOFFSET OF THE MEANS (target 15 ps)"
foreach tree {clk_div2 clk_div4 pclk} {
  if {![dict exists $tree_figures clk_core] || ![dict exists $tree_figures $tree]} continue
  set offset [expr {[lindex [dict get $tree_figures $tree] 1] - [lindex [dict get $tree_figures clk_core] 1]}]
  puts [format "%-10s against clk_core %+8.1f" $tree $offset]
}

# CROSSING SKEW
# For the worst setup path and the worst hold path into every endpoint between clk_core
# and a divided tree, the difference of the clock arrivals at the launching and the
# capturing register. In shift mode these are the scan_clk paths between the trees.
proc launch_pin {path} {
  global cell_sinks
  set start [get_full_name [get_property $path startpoint]]
  set cell [file dirname $start]
  if {$cell eq "." || ![info exists cell_sinks($cell)]} { return "" }
  foreach pin $cell_sinks($cell) {
    if {[get_property [get_pins $pin] is_register_clock]} { return $pin }
  }
  return [lindex $cell_sinks($cell) 0]
}

proc crossing_pairs {paths} {
  global sink_tree arrival skew_worst pair_counts left_out
  foreach path $paths {
    set launch [launch_pin $path]
    set capture [get_full_name [get_property $path endpoint_clock_pin]]
    if {$launch eq "" || ![info exists sink_tree($capture)]} {
      incr left_out
      continue
    }
    set trees [lsort [list $sink_tree($launch) $sink_tree($capture)]]
    if {$trees ni {{clk_core clk_div2} {clk_core clk_div4}}} continue
    if {![dict exists $arrival $launch] || ![dict exists $arrival $capture]} continue
    set skew [expr {abs([dict get $arrival $capture] - [dict get $arrival $launch])}]
    set key [join $trees -]
    dict incr pair_counts $key
    if {![dict exists $skew_worst $key] || $skew > [lindex [dict get $skew_worst $key] 0]} {
      dict set skew_worst $key [list $skew $launch $capture]
    }
  }
}

set crossings {clk_core clk_div2 clk_core clk_div4}
set skew_worst {}
set pair_counts {}
set left_out 0
section skew/$run {
  # A search frees the paths of the one before, so each set is read at once.
  foreach delay {max min} {
    if {$mode eq "func"} {
      foreach {core divided} $crossings {
        foreach {from to} [list $core $divided $divided $core] {
          crossing_pairs [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                            -group_path_count 1000000 -endpoint_path_count 1]
        }
      }
    } else {
      crossing_pairs [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    }
  }
  puts "\nSKEW AT CROSSING FLOPS ($left_out path ends at ports or clock gates left out)"
  foreach {core divided} $crossings {
    set key $core-$divided
    if {![dict exists $skew_worst $key]} continue
    lassign [dict get $skew_worst $key] skew launch capture
    puts [format "%-18s %6d paths, worst %6.1f: %s (%.1f) -> %s (%.1f)" $key [dict get $pair_counts $key] $skew \
      $launch [dict get $arrival $launch] $capture [dict get $arrival $capture]]
  }
}

# VERDICTS
# The specification limits insertion in function only: 350 ps on clk_core and 420 ps on each
# divided tree. pclk, and every tree in shift, where scan_clk has no limit, are reported
# against the plan's common target of 320 ps.
puts ""
set insertion_limits {clk_core 350.0 clk_div2 420.0 clk_div4 420.0}
set insertion_budget 320.0
foreach {tree root} $roots {
  if {![dict exists $tree_figures $tree]} {
    verdict 0 insertion/$run/$tree "no clocked sinks"
    continue
  }
  lassign [dict get $tree_figures $tree] low mean high slew latest_pin slew_pin
  if {$mode eq "func" && [dict exists $insertion_limits $tree]} {
    set limit [dict get $insertion_limits $tree]
    verdict [expr {$high <= $limit}] insertion/$run/$tree [format "%.1f <= %.1f ps, latest at %s" $high $limit $latest_pin]
  } else {
    puts [format "NOTE insertion/%s/%s %.1f ps against the %.1f ps target, no limit, latest at %s" \
      $run $tree $high $insertion_budget $latest_pin]
  }
  verdict [expr {$high - $low <= 80.0}] spread/$run/$tree [format "%.1f <= 80.0 ps" [expr {$high - $low}]]
  if {$corner eq "typical"} {
    verdict [expr {$slew <= 60.0}] slew/$run/$tree [format "%.1f <= 60.0 ps at %s" $slew $slew_pin]
  } else {
    puts [format "NOTE slew/%s/%s %.1f ps at %s, at the %s corner; the 60 ps limit is judged at typical" \
      $run $tree $slew $slew_pin $corner]
  }
}

# In shift mode the four trees are one scan_clk domain.
if {$mode eq "shift" && [llength $scan_arrivals]} {
  lassign [statistics $scan_arrivals] low mean high
  verdict [expr {$high - $low <= 80.0}] spread/$run/scan_clk [format "%.1f <= 80.0 ps, over all four trees" [expr {$high - $low}]]
}

foreach {core divided} $crossings {
  set key $core-$divided
  if {![dict exists $skew_worst $key]} {
    verdict 0 skew/$run/$key "no timed path between the trees"
    continue
  }
  verdict [expr {[lindex [dict get $skew_worst $key] 0] <= 80.0}] skew/$run/$key \
    [format "%.1f <= 80.0 ps" [lindex [dict get $skew_worst $key] 0]]
}

if {$failures} {
  puts "CLOCK REPORT $run FAILED: $failures items"
  exit 1
}
puts "CLOCK REPORT $run PASSED"
