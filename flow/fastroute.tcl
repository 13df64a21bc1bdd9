# ==========================================================================
# fastroute.tcl: routing layers and placement-stage adjustment
# ==========================================================================

# A uniform adjustment is kept for the placer's congestion estimate; the
# per-layer figures for routing come in the global route hook
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
