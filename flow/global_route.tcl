# ============================================================================
# global_route.tcl
# Layer capacities for global and detailed routing
# ============================================================================

# Crowding Metal2 slows detailed routing most, so the lower layers keep more
# room than the stock flat adjustment. Set here, not in FASTROUTE_TCL, so
# that the placer's routability estimate does not inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
# Metal5 carries the east-west signals over the SRAM columns: at 0.15 one
# gcell at the corner of u_fft.u_wb1 (914, 648) overflowed.
set_global_routing_layer_adjustment Metal5 0.10
