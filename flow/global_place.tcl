# The placement with pins starts from the units' positions in their bands.
set ::env(GLOBAL_PLACEMENT_ARGS) -skip_initial_place
