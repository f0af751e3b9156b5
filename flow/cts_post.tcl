# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which the tree has just
# set, so the flow SDC is read again.
set ::clock_tree_built 1
source $::env(FRL_ROOT)/flow/frl_decoder.sdc
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold at both corners, with the dont-use list that keeps flops LVT SDFHx1.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
global_connect
