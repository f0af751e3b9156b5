# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_regions.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
# Each port buffer to its pin before the resizing step (runs/place-8.rst).
export PRE_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl
# A buffer that the resizing step puts alone behind a port buffer is folded into it.
export POST_RESIZE_TCL = $(FLOW_DIR)/port_chain.tcl
export SCAN_CHAINS_FILE = $(WORK_HOME)/scan_chains.tsv
export PLACE_DENSITY   = 0.62
# Inside the unit regions the placer diverged with cell inflation for routability and with
# timing-driven resizing (see runs/place-2.rst). Timing is repaired after placement instead.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
export MAX_PLACE_STEP_COEF = 1.03
