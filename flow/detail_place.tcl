# SETUP REPAIR
# Timing-driven global placement is off inside the unit regions, so setup is repaired here
# at SS, with ideal clocks, and the repaired cells are legalized again.
# The dont-use list keeps every flop an LVT SDFHx1.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# SCAN CHAINS
# The chains are stitched by placement once the cells stand, and before the tree, so that
# the lockup latches become sinks of their launching trees.
source $::env(FRL_ROOT)/flow/scan_stitch.tcl
optimize_mirroring

# SUPPLIES
# Buffers added by placement and repair join the supply nets.
global_connect
