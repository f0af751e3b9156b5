export DESIGN_NAME     = frl_decoder
export DESIGN_NICKNAME = frl_decoder
export PLATFORM        = asap7

FLOW_DIR  = $(FRL_ROOT)/flow
MACRO_DIR = $(PLATFORM_DIR)
export SKIP_REPORT_METRICS = 1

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
# The macros have a typical view only, so it stands in both corners, under another
# library name in the fast one (flow/flow.mk).
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(FRL_FAST_MACRO_LIBS)

# REPAIR MARGINS
# Placement and global-route repairs stop 10% short of Liberty's slew and capacitance
# limits, since extraction makes the wires slower than the estimates that they repair on.
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

# STAGES
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
