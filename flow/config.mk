export DESIGN_NAME     = frl_decoder
export DESIGN_NICKNAME = frl_decoder
export PLATFORM        = asap7

FLOW_DIR  = $(FRL_ROOT)/flow
MACRO_DIR = $(PLATFORM_DIR)

# SYNTHESIS
export VERILOG_FILES           = $(FRL_RTL_FILES)
export SDC_FILE                = $(FLOW_DIR)/frl_decoder.sdc
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER                  = WC
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS   = 941
export ASAP7_USE_VT            = LVT RVT SLVT

# MACROS
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeregfile_128x64.lef \
                         $(MACRO_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(MACRO_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# The macros have a typical view only, so it stands in both corners.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export DIE_AREA  = $(FRL_DIE_AREA)
export CORE_AREA = $(FRL_CORE_AREA)
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_regions.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export PLACE_DENSITY   = 0.62
# Inside the unit regions the placer diverged with cell inflation for routability and with
# timing-driven resizing (see runs/place-2.rst). Timing is repaired after placement instead.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
export MAX_PLACE_STEP_COEF = 1.03
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1
