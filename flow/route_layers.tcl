set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# share of each layer that global routing leaves to the detailed router
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
