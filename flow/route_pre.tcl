# PORT BUDGETS
# The SDC that the flow carries from the tree stage holds port delays already computed,
# so the flow SDC is read again to count them from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(FRL_ROOT)/flow/frl_decoder.sdc
