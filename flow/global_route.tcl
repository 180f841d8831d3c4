# layer adjustments for the route
# the placement keeps the stock adjustments of route_layers.tcl. at the real route they left
# 156 tracks over capacity at the foot of the latency-buffer column, where the channels' buses
# turn south and only Metal5 crosses the macros, so less capacity is held back here.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0

source $::env(FLOW_DIR)/macro_antennas.tcl
