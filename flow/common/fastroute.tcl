# Metal2 is cut most, since crowding it slows detailed routing most. After
# the tree, 0.65 on Metal2 and 0.15 on Metal5 left 134 gcells over, mostly
# on Metal5 next to its straps and on Metal2 in the filter logic.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
