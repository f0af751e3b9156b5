# CLOCK TREE
# Timing is repaired in the CTS hook, after the port budgets are read at the tree's mean
# arrival.
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The builder's insertion-delay balancing put a chain of delay buffers ahead of each divider
# gate (runs/cts-4.rst), so the trees are built without it, and the divider gates are moved
# to the root after the tree (flow/cts_post.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -balance_levels \
  -buf_list "BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L"
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 5
export SKIP_LAST_GASP = 1
