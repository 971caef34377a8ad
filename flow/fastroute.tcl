set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity held back per layer
# Metal2 carries most pin access, so it keeps the most room. The strips beside the SRAM stack
# carry both 256-bit buses upright and overflowed on Metal2 and Metal4 at a 0.65 hold-back.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
