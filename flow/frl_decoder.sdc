# The flow repairs with test_mode and scan_en left free, so that shift paths between
# the clock trees get hold repair too. Sign-off times each mode with its own SDC.
set flow_test_ports_free 1
source $::env(FRL_ROOT)/constraints/func.sdc

# The test ports are static in function. Their paths are held to what scan shift leaves
# them (10 ns of scan_clk less the 2 ns port budget), not to a clk_core period. Like the
# scan inputs below, they count from the mean clock arrival at the registers, as every
# other port budget does: counted from the clock port instead, hold at FF asked about
# 180 ps of delay on every path from scan_en, which the flow built as a series chain of
# some 13 hold buffers at the port, and after detailed routing four SE pins still missed
# hold by up to 13.6 ps at FF.
set test_outside [at_mean_arrival clk_core]
set_input_delay {*}$test_outside 0 [get_ports {test_mode scan_en}]
set_max_delay 8000 -from [get_ports {test_mode scan_en}]

# The chains end on scan_out through a gate that test_mode opens, so with test_mode free
# the last flop of each chain drives its port. Those paths get the same budget.
set_output_delay 0 -clock clk_core [get_ports {scan_out[*]}]
set_max_delay 8000 -to [get_ports {scan_out[*]}]

# The scan inputs are held at 0 in function. In the flow they are timed against clk_core,
# whose tree carries scan_clk in shift, from the mean clock arrival with no outside delay at
# least (as scan shift times them), so that the paths from them to the first flop of each
# chain get hold repair too. Their setup gets the shift budget of the test ports.
unset_case_analysis [get_ports {scan_in[*]}]
set scan_outside [at_mean_arrival clk_core]
set_input_delay {*}$scan_outside 0 [get_ports {scan_in[*]}]
set_max_delay 8000 -from [get_ports {scan_in[*]}]

# With scan_en free, a chain that passes from a divided tree into the pclk tree (through
# a lockup latch into the APB synchronizer's scan multiplexer, in the present stitching) is a
# path between clocks of no common period. Sign-off's modes hold scan_en, so they see no
# such path; here it is bounded as the other pclk crossings of func.sdc are.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks {clk_div2 clk_div4}] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks {clk_div2 clk_div4}] -to [get_clocks pclk]
