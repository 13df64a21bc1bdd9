# ==========================================================================
# global_route.tcl: per-layer capacity for global routing
# ==========================================================================

# Crowded Metal2 slows detailed routing most, so it gives up the most
# capacity
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
