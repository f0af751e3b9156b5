# PORT BUDGETS
# The SDC that the flow carries from the tree stage holds port delays already computed,
# so the flow SDC is read again to count them from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(FRL_ROOT)/flow/frl_decoder.sdc

# LAYER ADJUSTMENTS
# Detailed routing of the first pass spent its first three iterations (70 of its 98
# minutes) on violations that were mostly on M2 and M3 (runs/route-2.rst). Global routing
# keeps more of those tracks free for pin access and sends longer wires up; with these
# figures it still had no overflow, and M2 and M3 carried a fifth less demand.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15
