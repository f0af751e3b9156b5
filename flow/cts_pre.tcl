# CLOCK WIRES
# The tree's wires are estimated on M5, where they are routed, not at the platform's
# average of the lower layers.
set_wire_rc -clock -layer M5
