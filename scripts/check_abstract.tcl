set failures 0
proc verdict {passed item detail} {
  global failures
  if {!$passed} { incr failures }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item $detail"
}

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# PORT BUDGETS
# The specification's budgets, in ps from the clock's mean arrival at the registers, as the
# func SDC sets them. Reset and test ports carry none and are not compared.
set budgets {
  clk_core input  380  {frl_data[*] frl_valid[*]}
  clk_core input  420  {cap_tready}
  clk_core output 420  {cap_tdata[*] cap_tvalid cap_tlast cap_tid}
  clk_core output 520  {trig_out trig_phase[*]}
  pclk     input  5000 {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  pclk     output 5000 {apb_prdata[*] apb_pready apb_pslverr}
}
# Periods and setup uncertainty of the port clocks, and the hold uncertainty, as the func SDC
# sets them
set clock_periods {clk_core 941.18 pclk 10000}
set setup_uncertainty {clk_core 28.3 pclk 300}
set hold_uncertainty 8

# A port may differ by 5 ps between the model and the block: below the 8 ps hold
# uncertainty and about 0.5% of the clk_core period, so that an error of the model never
# takes a whole uncertainty. Note that the input arcs are exact only for the BUFx4 driver
# that both sessions use.
set tolerance 5.0

# SESSION
set role [setting ABSTRACT_ROLE]
set corner [setting FLOW_CORNER]
set folder [setting ABSTRACT_DIR]
if {$role ni {block model} || $corner ni {slow typical fast} || $folder eq ""} {
  verdict 0 abstract/$corner "needs ABSTRACT_ROLE block or model, FLOW_CORNER slow, typical or fast, and ABSTRACT_DIR"
  exit 1
}
set process [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set block_table $folder/block_$corner.tsv
set wrapper_file $folder/wrapper_$corner.v
file mkdir $folder

proc port_slacks {ports direction} {
  set figures {}
  foreach port $ports {
    set name [get_full_name $port]
    set row [list $name]
    foreach delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      }
      lappend row [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    lappend figures $row
  }
  return $figures
}

# BLOCK
# The routed database with its parasitics and the func SDC, with the SDC's driver on the
# data inputs and none on the clock ports, as the top drives the model. Slack at every
# budgeted port with the SDC's derates and at nominal, the nominal clock arrival at the
# registers that the budgets count from, and a wrapper netlist of the block's ports for
# the model.
if {$role eq "block"} {
  set odb_file [setting ABSTRACT_ODB]
  set spef_file [setting ABSTRACT_SPEF]
  if {![file exists $odb_file] || ![file exists $spef_file]} {
    verdict 0 abstract/$corner/block "needs ABSTRACT_ODB and ABSTRACT_SPEF ($odb_file, $spef_file)"
    exit 1
  }
  foreach flavour {LVT RVT SLVT} {
    foreach file [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                    OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
                    SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
      read_liberty $library_dir/asap7sc7p5t_$file
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} { read_liberty $library_dir/$macro.lib }
  read_db $odb_file
  read_spef $spef_file

  set channel [open constraints/func.sdc]
  set text [read $channel]
  close $channel
  if {[regsub {\n(set_driving_cell [^\n]*)\[all_inputs\]\n} $text "\n\\1\[all_inputs -no_clocks\]\n" text] != 1} {
    verdict 0 abstract/$corner/block "no set_driving_cell on all inputs in constraints/func.sdc"
    exit 1
  }
  set channel [open $folder/func_model_$corner.sdc w]
  puts -nonewline $channel $text
  close $channel
  set ::clock_tree_built 1
  read_sdc $folder/func_model_$corner.sdc
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set derated {}
  foreach {clock direction budget patterns} $budgets {
    foreach row [port_slacks [get_ports $patterns] $direction] {
      dict set derated [lindex $row 0] [lrange $row 1 2]
    }
  }

  # The timing model is nominal, so the block is compared at nominal as well.
  unset_timing_derate

  set output [open $block_table w]
  puts $output "# block [file tail $odb_file], parasitics [file tail $spef_file], $corner corner"
  foreach {clock name} [list clk_core $core_outside pclk $apb_outside] {
    set pin [lindex $name 3]
    puts $output [join [list reference $clock [get_full_name $pin] [get_property $pin arrival_max_rise] \
                          [get_property $pin arrival_min_rise]] \t]
  }
  foreach {clock direction budget patterns} $budgets {
    foreach row [port_slacks [get_ports $patterns] $direction] {
      set loads 0
      set net [[$block findBTerm [lindex $row 0]] getNet]
      if {$net ne "NULL"} {
        foreach terminal [$net getITerms] { if {[$terminal isInputSignal]} { incr loads } }
      }
      puts $output [join [list port {*}$row $loads {*}[dict get $derated [lindex $row 0]]] \t]
    }
  }
  close $output

  # Wrapper of the block's ports, buses by their name and range
  set buses {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base [list $direction $index]
    } else {
      dict lappend buses $name [list $direction ""]
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set direction [lindex $bits 0 0]
    set indices {}
    foreach bit $bits { if {[lindex $bit 1] ne ""} { lappend indices [lindex $bit 1] } }
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set output [open $wrapper_file w]
  puts $output "module frl_decoder_abstract ([join [dict keys $buses] {, }]);"
  puts $output [join $declarations \n]
  puts $output "  frl_decoder u_block (\n[join $connections ",\n"]\n  );"
  puts $output "endmodule"
  close $output
  puts "ABSTRACT CHECK block figures at $corner written: $block_table"
  exit 0
}

# MODEL
# A top-level session of the wrapper around the timing models, the late library for max and
# the early one for min, with the same clocks, uncertainty, port drivers and loads, no
# derates, and the budgets written against the clock port's edge: the reference register's
# nominal arrival at this corner, as the block session read it, is added.
set model_file [setting ABSTRACT_LIB]
set early_file [setting ABSTRACT_EARLY_LIB]
if {![file exists $model_file] || ![file exists $early_file] || ![file exists $block_table] ||
    ![file exists $wrapper_file]} {
  verdict 0 abstract/$corner/model "needs ABSTRACT_LIB, ABSTRACT_EARLY_LIB and the block session's $block_table and $wrapper_file"
  exit 1
}
set block_rows {}
set reference {}
set channel [open $block_table]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    reference { dict set reference [lindex $fields 1] [lrange $fields 3 4] }
    port      { dict set block_rows [lindex $fields 1] [lrange $fields 2 6] }
  }
}
close $channel
if {![dict exists $reference clk_core] || ![dict exists $reference pclk] || ![dict size $block_rows]} {
  verdict 0 abstract/$corner/model "$block_table lacks the reference arrivals or the ports"
  exit 1
}

foreach flavour {LVT RVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
}
read_liberty -max $model_file
read_liberty -min $early_file
read_verilog $wrapper_file
link_design frl_decoder_abstract

dict for {clock period} $clock_periods {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
foreach {clock direction budget patterns} $budgets {
  lassign [dict get $reference $clock] late early
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
    set_input_delay -clock $clock -min $early $ports
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $late}] $ports
    set_output_delay -clock $clock -min [expr {-$early}] $ports
  }
}

# COMPARISON
set output [open $folder/compare_$corner.tsv w]
puts $output [join {port budget block_setup model_setup block_hold model_hold derated_setup derated_hold} \t]
set compared 0
set missing {}
set differing {}
set untimed {}
set worst_setup {0.0 -}
set worst_hold {0.0 -}
set margins {}
foreach {clock direction budget patterns} $budgets {
  foreach row [port_slacks [get_ports $patterns] $direction] {
    lassign $row port model_setup model_hold
    if {![dict exists $block_rows $port]} {
      lappend missing "$port (block)"
      continue
    }
    lassign [dict get $block_rows $port] block_setup block_hold loads derated_setup derated_hold
    puts $output [join [list $port $budget $block_setup $model_setup $block_hold $model_hold $derated_setup $derated_hold] \t]
    # An input that drives nothing (an undecoded address bit) has no path on either side.
    if {$direction eq "input" && $loads == 0 && "$block_setup$block_hold$model_setup$model_hold" eq "----"} {
      lappend untimed $port
      continue
    }
    foreach check {setup hold} {
      set block_slack [set block_$check]
      set model_slack [set model_$check]
      set derated_slack [set derated_$check]
      if {![string is double -strict $block_slack] || ![string is double -strict $model_slack] ||
          ![string is double -strict $derated_slack]} {
        lappend missing "$port $check (block $block_slack, model $model_slack, derated block $derated_slack)"
        continue
      }
      incr compared
      dict lappend margins "${direction}s $check" [list [expr {$derated_slack - $block_slack}] $port]
      set difference [expr {$model_slack - $block_slack}]
      if {abs($difference) > abs([lindex [set worst_$check] 0])} {
        set worst_$check [list $difference $port]
      }
      if {abs($difference) > $tolerance} {
        lappend differing [format "%s %s %+.1f" $port $check $difference]
      }
    }
  }
}
close $output

puts "ABSTRACT CHECK $corner: [file tail $model_file] and [file tail $early_file] against the block (ps, model minus block)"
puts [format "worst setup difference %+.1f at %s, worst hold difference %+.1f at %s" \
  {*}$worst_setup {*}$worst_hold]
# The block's on-chip variation, which the nominal model leaves to the top
foreach class {{inputs setup} {inputs hold} {outputs setup} {outputs hold}} {
  if {![dict exists $margins $class]} { continue }
  set sorted [lsort -real -index 0 [dict get $margins $class]]
  puts [format "NOTE abstract/%s OCV margin, %s: derated minus nominal block slack %+.1f to %+.1f ps over %d ports, worst at %s" \
    $corner $class [lindex $sorted 0 0] [lindex $sorted end 0] [llength $sorted] [lindex $sorted 0 1]]
}
if {[llength $untimed]} { puts "NOTE abstract/$corner untimed on both sides, driving nothing: [join $untimed {, }]" }
# An item left out of ABSTRACT_ITEMS is printed as a note and does not count.
set items [setting ABSTRACT_ITEMS]
if {$items eq ""} { set items {figures slack} }
foreach item $items {
  if {$item ni {figures slack}} {
    verdict 0 abstract/$corner/items "unknown item $item in ABSTRACT_ITEMS, expected figures or slack"
  }
}
foreach {item passed detail} [list \
    figures [expr {$compared > 0 && ![llength $missing]}] \
    "$compared figures compared, [llength $missing] without a figure [lrange $missing 0 4]" \
    slack [expr {![llength $differing]}] \
    "[llength $differing] port checks differ by more than $tolerance ps [lrange $differing 0 7]"] {
  if {$item in $items} {
    verdict $passed abstract/$corner/$item $detail
  } else {
    puts "NOTE abstract/$corner/$item not judged, would [expr {$passed ? "pass" : "fail"}]: $detail"
  }
}
if {$failures} {
  puts "ABSTRACT CHECK $corner FAILED: $failures items"
  exit 1
}
puts "ABSTRACT CHECK $corner PASSED: [join $items {, }]"
