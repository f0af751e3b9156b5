# CLOCKS
create_clock -name clk_core -period 941.18 [get_ports clk_core]

# The divided clocks leave the two divider gates at the clock root. Each divided rising
# edge is a clk_core rising edge delayed by one gate, so both are generated from clk_core
# with their real edges and every path among the three is timed at its edge relation.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} [get_pins u_clock_reset/u_div2_gate/u_icg/GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} [get_pins u_clock_reset/u_div4_gate/u_icg/GCLK]

create_clock -name pclk -period 10000 [get_ports pclk]

# CASE ANALYSIS
# The flow leaves test_mode and scan_en free (flow/frl_decoder.sdc), so that shift paths
# between the trees get hold repair in the same run.
if {![info exists flow_test_ports_free]} {
  # Functional mode: the clock muxes select clk_core and pclk, and the gates follow their enables.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: every scan flop captures its D input.
  set_case_analysis 0 [get_ports scan_en]
}
# The scan inputs carry no functional data, and scan_out is gated by test_mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
# scan_clk is stopped outside scan shift, and the clock muxes deselect it.
set_case_analysis 0 [get_ports scan_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -setup 56.5 [get_clocks clk_div2]
set_clock_uncertainty -setup 113.0 [get_clocks clk_div4]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Character bus
set core_outside [at_mean_arrival clk_core]
set character_inputs [get_ports {frl_data[*] frl_valid[*]}]
set_input_delay {*}$core_outside -max 380 $character_inputs
set_input_delay {*}$core_outside -min 0 $character_inputs

# Capture stream
set capture_outputs [get_ports {cap_tdata[*] cap_tvalid cap_tlast cap_tid}]
set_input_delay {*}$core_outside -max 420 [get_ports cap_tready]
set_input_delay {*}$core_outside -min 0 [get_ports cap_tready]
set_output_delay {*}$core_outside -max 420 $capture_outputs
set_output_delay {*}$core_outside -min 0 $capture_outputs

# Trigger
set trigger_outputs [get_ports {trig_out trig_phase[*]}]
set_output_delay {*}$core_outside -max 520 $trigger_outputs
set_output_delay {*}$core_outside -min 0 $trigger_outputs

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
# rst_core_n and presetn are asynchronous to their clocks: they assert the reset
# synchronizers directly and are released through them. Their paths are bounded by one
# clk_core period, and hold is not checked against a clock they do not come from.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set reset_inputs [get_ports {rst_core_n presetn}]
set_max_delay 941.18 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
# pclk is asynchronous to the core clocks. Every path between pclk and clk_core is bounded
# to one clk_core period, so that a handshake's data settles before its synchronized request.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]

# A scan chain passes between the pclk tree and a divided tree through a lockup latch, in
# the direction that the stitching order gives. In function such a path ends on a scan input
# that scan_en keeps unused, so it is bounded as the other pclk crossings are, and hold is
# not checked between clocks of no common period. A path the other way ends on the APB
# synchronizer's scan multiplexer, which scan_en closes here, so only the flow SDC bounds it.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {clk_div2 clk_div4}]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_div2 clk_div4}]

# The first stage of a synchronizer samples the other clock at any phase, so no hold
# relation exists on the crossing into it. Its reset path stays timed.
set core_synchronizers {}
set pclk_synchronizers {}
foreach clock_pin [get_pins -hierarchical */u_sync*/stage_1*/CLK] {
  set data_pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "lib_pin_name == D"]
  foreach clock [get_property $clock_pin clocks] {
    switch [get_name $clock] {
      clk_core { lappend core_synchronizers $data_pin }
      pclk     { lappend pclk_synchronizers $data_pin }
    }
  }
}
# Synchronizers on clk_core that sample pclk registers
set_false_path -hold -from [get_clocks pclk] -to $core_synchronizers
# Synchronizers on pclk that sample clk_core registers
set_false_path -hold -from [get_clocks clk_core] -to $pclk_synchronizers
