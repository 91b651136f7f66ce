# The top's cells are sparse, but its pin groups, channels and SRAM edges
# funnel wires onto Metal2 and Metal3, which keep more of their tracks here
# than in the partitions.
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
