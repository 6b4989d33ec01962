# global routing keeps 15% of each layer's tracks for detailed routing, where
# the platform keeps 25%. At 25% the lane's global routes ended with 2 to 10
# gcell edges over, which detailed routing closed in a few iterations
# (runs lane-002 and lane-004), and the engine's left 46 edges one to three
# tracks over at the mouth of the vertical channel (engine-003).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
