# ROUTING LAYERS OF THE ECO TRIAL
# The routing layers and global-route adjustments of the ECO's route pass (flow/eco.tcl,
# from flow/route_pre.tcl), for the trial's sessions.
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15
