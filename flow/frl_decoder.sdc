# The flow repairs with test_mode and scan_en left free, so that shift paths between
# the clock trees get hold repair too. Sign-off times each mode with its own SDC.
set flow_test_ports_free 1
source $::env(FRL_ROOT)/constraints/func.sdc
