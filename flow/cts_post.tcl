# DIVIDER GATES AT THE ROOT
# The builder treats the divider gates as sinks of the clk_core tree, a whole tree deep.
# They stand beside the clock mux at the die centre, so they are joined to the mux output,
# and the divided trees start at the root as the clk_core tree does.
set block [ord::get_db_block]
set root_net [[[$block findInst u_clock_reset/u_core_mux/u_mux] findITerm Y] getNet]
foreach gate [get_cells {u_clock_reset/u_div2_gate/u_icg u_clock_reset/u_div4_gate/u_icg}] {
  set clock_pin [[$block findInst [get_full_name $gate]] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $root_net
}

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which the tree has just
# set, so the flow SDC is read again.
set ::clock_tree_built 1
source $::env(FRL_ROOT)/flow/frl_decoder.sdc
estimate_parasitics -placement

# TIMING REPAIR
# Hold at both corners first, then setup, with the dont-use list that keeps flops LVT
# SDFHx1. The clock-gate enables that the tree leaves short (their gates are clocked a
# subtree's insertion ahead of the registers) are no matter for sizing, so setup repair
# works on the worst endpoints only.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -hold
repair_timing_helper -setup
detailed_placement
global_connect
