# CLOCK TREE
# Timing is repaired in the CTS hook, after the port budgets are read at the tree's mean
# arrival.
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The clock structure and the builder's options come from flow/clock_tree.tcl, which the
# CTS hooks source and which sets CTS_ARGS for the builder.
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 5
export SKIP_LAST_GASP = 1
