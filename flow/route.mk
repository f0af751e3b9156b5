# ROUTING
# Signals route on M2 to M7 (M1 carries the cell pins and rails). The three host bands on
# M7 are routing obstructions from the floorplan, so no signal or strap enters them.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISHING
# Filler and decap cells close the rows. The kit gives the flow no metal density rules, so
# there is no metal fill step.
export USE_FILL = 0
