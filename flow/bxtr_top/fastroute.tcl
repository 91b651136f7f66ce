# The top's cells are sparse, but the handoff and export wires cross the
# strip between the SRAMs, where global routing overflowed with 0.3 on
# Metal2 and Metal3 and 0.15 above, so the layers keep more of their tracks.
set_global_routing_layer_adjustment Metal2-Metal3 0.15
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
