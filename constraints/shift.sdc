# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# CASE ANALYSIS
# Scan shift: the clock muxes select scan_clk, every clock gate is held open through its
# test enable, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped during scan shift.
set_case_analysis 0 [get_ports {clk_core pclk}]
# Scan shift: both resets are held released, as the shift simulation applies them. The
# bypassed synchronizers then keep their state, and their asynchronous pins see no edge.
set_case_analysis 1 [get_ports {rst_core_n presetn}]

# UNCERTAINTY
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
set signoff_command [file normalize [lindex [auto_execok signoff] 0]]
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

# Every data port, the functional ones included, is timed against scan_clk.
set scan_outside [at_mean_arrival scan_clk]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {clk_core pclk}} { lappend data_inputs $port }
}
set_input_delay {*}$scan_outside -max 2000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# CROSSINGS
# In scan shift the pclk and clk_core trees both carry scan_clk. A functional register path
# between the two trees ends on a D input, which no flop captures while scan_en is 1, so its
# hold check is cut. The scan paths between the trees keep theirs.
proc clock_tree_registers {mux} {
  foreach register [all_registers -cells] { set is_register($register) 1 }
  set found {}
  set pending [get_pins -of_objects [get_cells $mux/*] -filter "direction == output"]
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    # The tree builder's dummy loads (clkload*) leave their outputs unconnected.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[info exists is_register($cell)]} {
        lappend found $cell
      }
    }
  }
  return $found
}

set pclk_tree [clock_tree_registers u_clock_reset/u_pclk_mux]
set core_tree [clock_tree_registers u_clock_reset/u_core_mux]
# Functional paths from the pclk tree end on D inputs of the clk_core tree, unused in shift.
# That every register takes SI while scan_en is 1 is held by the chain check
# (scripts/check_scan.tcl, item scan_enable), and the shift simulation flushes every chain.
set_false_path -hold -from $pclk_tree -to [get_pins -of_objects $core_tree -filter "lib_pin_name == D"]
# Functional paths from the clk_core tree end on D inputs of the pclk tree, unused in shift.
set_false_path -hold -from $core_tree -to [get_pins -of_objects $pclk_tree -filter "lib_pin_name == D"]
