set failures 0
proc verdict {passed item detail} {
  global failures
  if {!$passed} { incr failures }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item $detail"
}

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set directions {
  clk_core clk_div2
  clk_div2 clk_core
  clk_core clk_div4
  clk_div4 clk_core
  clk_div2 clk_div4
  clk_div4 clk_div2
}
set columns {direction endpoint kind setup_start setup_relation setup_window setup_slack setup_skew
             hold_start hold_relation hold_window hold_slack hold_skew}

# MERGE
# With CROSSING_RST set, the tables of both corners are joined into one document, and no
# database is read.
if {[setting CROSSING_RST] ne ""} {
  set tables {}
  set sources {}
  foreach corner {slow fast} {
    set file_name [setting CROSSING_[string toupper $corner]_TSV]
    if {$file_name eq "" || ![file exists $file_name]} {
      verdict 0 crossing/merge "CROSSING_[string toupper $corner]_TSV is not set or not found"
      exit 1
    }
    set channel [open $file_name]
    set header ""
    set rows {}
    while {[gets $channel line] >= 0} {
      if {[string match "#*" $line]} {
        if {![string match "*, $corner corner,*" $line]} {
          verdict 0 crossing/merge "$file_name was not written at the $corner corner: $line"
          exit 1
        }
        lappend sources "$corner: [string trim [string range $line 1 end]]"
      } elseif {$header eq ""} {
        set header [split $line \t]
      } else {
        set fields [split $line \t]
        if {[llength $fields] != [llength $columns]} {
          verdict 0 crossing/merge "$file_name: unreadable line: $line"
          exit 1
        }
        dict set rows [lindex $fields 0]|[lindex $fields 1] $fields
      }
    }
    close $channel
    if {[join $header] ne [join $columns]} {
      verdict 0 crossing/merge "$file_name has columns [join $header {, }]"
      exit 1
    }
    dict set tables $corner $rows
  }

  # Endpoints that one corner has and the other lacks
  set only_slow 0
  set only_fast 0
  foreach key [dict keys [dict get $tables slow]] {
    if {![dict exists [dict get $tables fast] $key]} { incr only_slow }
  }
  foreach key [dict keys [dict get $tables fast]] {
    if {![dict exists [dict get $tables slow] $key]} { incr only_fast }
  }
  set slow_keys [dict keys [dict get $tables slow]]
  set fast_keys [dict keys [dict get $tables fast]]
  verdict [expr {$only_slow == 0 && $only_fast == 0}] crossing/merge/corners \
    "[llength $slow_keys] endpoints at slow, [llength $fast_keys] at fast, $only_slow only at slow, $only_fast only at fast"

  # Worst figures by direction and corner
  proc field {fields column} {
    return [lindex $fields [lsearch $::columns $column]]
  }
  proc larger_skew {fields} {
    set found ""
    foreach column {setup_skew hold_skew} {
      set value [field $fields $column]
      if {[string is double -strict $value] && ($found eq "" || abs($value) > abs($found))} { set found $value }
    }
    return [expr {$found eq "" ? "-" : $found}]
  }
  proc worst {rows direction column} {
    set found ""
    dict for {key fields} $rows {
      if {[lindex $fields 0] ne $direction || ($column eq "skew" && [field $fields kind] eq "gate")} continue
      set value [expr {$column eq "skew" ? [larger_skew $fields] : [field $fields $column]}]
      if {![string is double -strict $value]} continue
      if {$column eq "skew"} { set value [expr {abs($value)}] }
      if {$found eq "" || ($column eq "skew" ? $value > $found : $value < $found)} { set found $value }
    }
    return [expr {$found eq "" ? "-" : [format %.1f $found]}]
  }
  set summary {}
  foreach {from to} $directions {
    set direction "$from>$to"
    set count 0
    set setup_edges -
    set hold_edges -
    dict for {key fields} [dict get $tables slow] {
      if {[lindex $fields 0] ne $direction} continue
      incr count
      if {$setup_edges eq "-"} { set setup_edges [field $fields setup_relation] }
      if {$hold_edges eq "-"} { set hold_edges [field $fields hold_relation] }
    }
    set row [list "$from to $to" $count $setup_edges $hold_edges]
    foreach column {setup_slack hold_slack skew} {
      foreach corner {slow fast} { lappend row [worst [dict get $tables $corner] $direction $column] }
    }
    lappend summary $row
  }

  # Document
  proc table {headings rows} {
    set widths {}
    foreach heading $headings { lappend widths [string length $heading] }
    foreach row $rows {
      set index 0
      foreach field $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
        incr index
      }
    }
    set rule {}
    foreach width $widths { lappend rule [string repeat = $width] }
    set lines [list [join $rule "  "]]
    foreach row [linsert $rows 0 $headings] {
      set cells {}
      foreach field $row width $widths { lappend cells [format "%-*s" $width $field] }
      lappend lines [string trimright [join $cells "  "]]
      if {$row eq $headings} { lappend lines [join $rule "  "] }
    }
    lappend lines [join $rule "  "]
    return [join $lines \n]
  }

  file mkdir [file dirname [setting CROSSING_RST]]
  set output [open [setting CROSSING_RST] w]
  puts $output "Crossing report"
  puts $output "==============="
  puts $output ""
  puts $output "This file is generated by scripts/crossing_report.tcl, which merges the tables that it"
  puts $output "wrote at each corner. It is rewritten, not edited. The tables came from:"
  puts $output ""
  foreach source $sources { puts $output "- $source" }
  puts $output ""
  puts $output "Every timed path among clk_core, clk_div2 and clk_div4 ends in one of the endpoints"
  puts $output "listed below, which carry the worst setup path and the worst hold path into each. Slack"
  puts $output "is that of the func constraints, with their derates and uncertainty. Skew is the clock"
  puts $output "arrival at the capturing register minus that at the launching register, without"
  puts $output "derates, and the larger of the setup and the hold pair is given. A clock gate's enable"
  puts $output "is listed, but it is clocked ahead of its registers and is not held to the 80 ps skew"
  puts $output "limit. All figures are in ps."
  puts $output ""
  puts $output "Worst by direction"
  puts $output "------------------"
  puts $output ""
  puts $output [table {direction endpoints "setup edges" "hold edges" "setup SS" "setup FF" "hold SS" "hold FF" "skew SS" "skew FF"} $summary]
  puts $output ""
  puts $output "Every endpoint"
  puts $output "--------------"
  puts $output ""
  puts $output "One line an endpoint, tab-separated: the setup and hold windows (capture edge minus"
  puts $output "launch edge), slack and skew at SS and FF, and the launching register of the worst setup"
  puts $output "path at SS."
  puts $output ""
  puts $output "::"
  puts $output ""
  puts $output "    [join {direction endpoint kind setup_window hold_window setup_ss setup_ff hold_ss hold_ff skew_ss skew_ff launch} \t]"
  foreach key [lsort [dict keys [dict get $tables slow]]] {
    set slow [dict get $tables slow $key]
    set fast [expr {[dict exists $tables fast $key] ? [dict get $tables fast $key] : [lrepeat [llength $columns] -]}]
    set line [list [field $slow direction] [field $slow endpoint] [field $slow kind] [field $slow setup_window] \
                [field $slow hold_window] [field $slow setup_slack] [field $fast setup_slack] [field $slow hold_slack] \
                [field $fast hold_slack] [larger_skew $slow] [larger_skew $fast] [field $slow setup_start]]
    puts $output "    [join $line \t]"
  }
  close $output
  if {$failures} { exit 1 }
  puts "CROSSING MERGE PASSED: [setting CROSSING_RST]"
  exit 0
}

# SESSION
set corner [setting FLOW_CORNER]
set odb_file [setting CLOCK_ODB]
set spef_file [setting CLOCK_SPEF]
set table_file [setting CROSSING_TSV]
if {$corner ni {slow fast} || ![file exists $odb_file] || $table_file eq "" ||
    ($spef_file ne "" && ![file exists $spef_file])} {
  verdict 0 crossing/$corner "needs FLOW_CORNER slow or fast, CLOCK_ODB, CROSSING_TSV and an existing CLOCK_SPEF if set"
  exit 1
}
source [file join [file dirname [info script]] spare_map.tcl]
if {[catch {spare_used_load flow/spare_map.tsv} used]} {
  verdict 0 crossing/$corner/used_spares $used
  exit 1
}
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $odb_file
set ::env(FRL_ROOT) [pwd]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] report_inputs.tcl]
set parasitics [read_parasitics $spef_file]
set database [database_name $odb_file]
puts "CROSSING REPORT func mode, $corner corner, $database, parasitics from $parasitics (ps)"

# PATHS
# The worst setup and the worst hold path into every endpoint of each direction. The edges
# and the launching clock pin are read from the path's own report.
sta::set_report_path_format full_clock_expanded
set unparsed 0
proc read_path {path} {
  global unparsed
  sta::redirect_string_begin
  sta::report_path_ends [list $path]
  set text [sta::redirect_string_end]
  set edges {}
  set pins {}
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time clock edge]} {
      lappend edges "$clock $edge $time"
    } elseif {[regexp {^\s*-?[\d.]+\s+-?[\d.]+\s+[v^]\s+(\S+)\s+\(} $line -> pin]} {
      lappend pins $pin
    } else {
      regexp {^\s*(-?[\d.]+)\s+slack \(} $line -> slack
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  set start_index [lsearch -exact $pins $start]
  set property_slack [get_property $path slack]
  if {[llength $edges] != 2 || $start_index < 0 || $slack eq "" || abs($slack - $property_slack) > 0.01} {
    incr unparsed
    return ""
  }
  set launch_pin [expr {$start_index > 0 ? [lindex $pins [expr {$start_index - 1}]] : ""}]
  if {[string first / $launch_pin] < 0 || [string first / $start] < 0} { set launch_pin "" }
  set launch_time [lindex $edges 0 2]
  set capture_time [lindex $edges 1 2]
  set relation "[lindex $edges 0] -> [lindex $edges 1]"
  return [list $start $launch_pin $relation [format %.2f [expr {$capture_time - $launch_time}]] $property_slack \
            [get_property $path endpoint_clock_pin]]
}

proc endpoint_kind {capture_pin endpoint} {
  if {[string first / $endpoint] < 0} { return port }
  set reference [get_property [get_cells -of_objects $capture_pin] ref_name]
  if {[[[ord::get_db] findMaster $reference] isBlock]} { return macro }
  if {[regexp {^ICG} $reference]} { return gate }
  if {[regexp {^(DHL|DLL)} $reference]} { return latch }
  return flop
}

set found [dict create]
set started [clock seconds]
foreach {from to} $directions {
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    # A search frees the paths of the one before, so each set is read at once.
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set figures [read_path $path]
      if {$figures eq ""} continue
      set endpoint [get_full_name [get_property $path endpoint]]
      dict set found "$from>$to" $endpoint $check $figures
    }
  }
}
verdict [expr {$unparsed == 0}] crossing/$corner/reports "$unparsed path reports could not be read"

# SKEW
# Clock arrivals without the derates, so the skew is a figure of the tree alone.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} { return "" }
  return $time
}

# TABLE
file mkdir [file dirname $table_file]
set output [open $table_file w]
puts $output "# $database, $corner corner, parasitics from $parasitics"
puts $output [join $columns \t]
set figures_by_direction {}
set untimed {}
set used_crossings {}
set skew_failures 0
foreach {from to} $directions {
  set direction "$from>$to"
  set setup_worst ""
  set hold_worst ""
  set skew_worst ""
  set count 0
  if {[dict exists $found $direction]} {
    dict for {endpoint checks} [dict get $found $direction] {
      incr count
      set capture_pin [lindex [dict get $checks [lindex [dict keys $checks] 0]] 5]
      set kind [endpoint_kind $capture_pin $endpoint]
      set row [list $direction $endpoint $kind]
      set at_used [spare_is_used [file dirname $endpoint]]
      foreach check {setup hold} {
        if {![dict exists $checks $check]} {
          lappend untimed "$endpoint ($check)"
          lappend row - - - - -
          continue
        }
        lassign [dict get $checks $check] start launch_pin relation window slack capture_pin
        set skew -
        if {$launch_pin ne "" && $kind ne "port"} {
          set launch_time [arrival [get_pins $launch_pin]]
          set capture_time [arrival $capture_pin]
          if {$launch_time ne "" && $capture_time ne ""} {
            set skew [format %.1f [expr {$capture_time - $launch_time}]]
            # A clock gate is clocked ahead of its registers on purpose, so its enable
            # path is listed but not held to the skew limit.
            if {$kind ne "gate"} {
              if {$skew_worst eq "" || abs($skew) > abs($skew_worst)} { set skew_worst $skew }
              if {abs($skew) > 80.0} { incr skew_failures }
            }
          }
        }
        set launch [expr {[string first / $start] < 0 ? $start : [file dirname $start]}]
        if {[spare_is_used $launch]} { set at_used 1 }
        lappend row $launch $relation $window [format %.1f $slack] $skew
        if {$check eq "setup" && ($setup_worst eq "" || $slack < $setup_worst)} { set setup_worst $slack }
        if {$check eq "hold" && ($hold_worst eq "" || $slack < $hold_worst)} { set hold_worst $slack }
      }
      puts $output [join $row \t]
      if {$at_used} { lappend used_crossings "$direction $endpoint" }
    }
  }
  dict set figures_by_direction $direction [list $count $setup_worst $hold_worst $skew_worst]
}
close $output

# SUMMARY
proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
puts "\nCROSSINGS AT [string toupper $corner] ([expr {[clock seconds] - $started}] s)"
puts [format "%-22s %9s %10s %10s %10s" direction endpoints setup hold |skew|]
foreach {from to} $directions {
  lassign [dict get $figures_by_direction "$from>$to"] count setup hold skew
  puts [format "%-22s %9d %10s %10s %10s" "$from to $to" $count [figure $setup] [figure $hold] \
    [figure [expr {$skew eq "" ? "" : abs($skew)}]]]
}
puts ""

# A used spare is timed like any other register, so its crossings are in the table.
if {[llength $used]} {
  puts "NOTE crossing/$corner/used_spares [llength $used] in [spare_used_file], [llength $used_crossings] endpoints at or from them [lrange $used_crossings 0 4]"
}

# The design crosses between clk_core and each divided clock in both directions, so an
# empty one means the search or the constraints went wrong.
set empty {}
foreach {from to} [lrange $directions 0 7] {
  if {[lindex [dict get $figures_by_direction "$from>$to"] 0] == 0} { lappend empty "$from to $to" }
}
verdict [expr {![llength $empty]}] crossing/$corner/directions "[llength $empty] of the four clk_core directions without endpoints [join $empty {, }]"
verdict [expr {![llength $untimed]}] crossing/$corner/timed "[llength $untimed] endpoints without a setup or hold check [lrange $untimed 0 2]"
set slack_failures 0
foreach {from to} $directions {
  lassign [dict get $figures_by_direction "$from>$to"] count setup hold
  if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} {
    verdict 0 crossing/$corner/slack/$from-$to "setup [figure $setup], hold [figure $hold] ps"
    incr slack_failures
  }
}
if {!$slack_failures} { verdict 1 crossing/$corner/slack "no negative setup or hold slack" }
verdict [expr {$skew_failures == 0}] crossing/$corner/skew "$skew_failures register pairs beyond 80 ps"

if {$failures} {
  puts "CROSSING REPORT $corner FAILED: $failures items"
  exit 1
}
puts "CROSSING REPORT $corner PASSED: $table_file"
