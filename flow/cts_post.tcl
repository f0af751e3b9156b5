# CLOCK TREE BALANCE
# Every bank gate and every registers' tree is padded to one insertion for all four trees
# (flow/clock_tree.tcl).
clock_tree_balance

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which the tree has just
# set, so the flow SDC is read again. at_mean_arrival picks the register nearest the mean
# when the SDC is read, so the wires are estimated first, and again after the SDC (set_load).
estimate_parasitics -placement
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
