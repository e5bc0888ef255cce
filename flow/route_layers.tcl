# ============================================================================
# route_layers.tcl
# Routing layers and global-route capacities
# ============================================================================

# Same values as the global route stage (flow/global_route.tcl), for sessions
# that route incrementally on a routed database.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
