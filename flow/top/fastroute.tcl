set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity held back per layer, most on the lower layers where the cells' pins sit
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
# Metal5 has no cell pins and runs under 20% of its capacity, but the read
# channels of the east SRAM column overflowed it by one track at 0.15.
set_global_routing_layer_adjustment Metal5 0.10
