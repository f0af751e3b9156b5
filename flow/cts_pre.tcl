# CLOCK WIRES
# The tree's wires are estimated on M5, where they are routed, not at the platform's
# average of the lower layers.
set_wire_rc -clock -layer M5

# CLOCK TREE
# The roots, bank gates and macro gates are prepared here, and the flow's builder call
# then takes the clock nets and options that flow/clock_tree.tcl leaves in CTS_ARGS.
source $::env(FRL_ROOT)/flow/clock_tree.tcl
clock_tree_prepare
