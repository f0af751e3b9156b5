# FLOORPLAN
export DIE_AREA  = $(FRL_DIE_AREA)
export CORE_AREA = $(FRL_CORE_AREA)
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
