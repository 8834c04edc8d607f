# routing layers and their derating
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.10
