# Global routing keeps back the share of each layer that the detailed router
# needs for pin access and spacing. With 0.15 on Metal2 and Metal3 and 0.05
# above, global routing filled Metal2 and Metal3 in the middle of the strip
# (33% and 40% of all their tracks, against 18% and 23% on Metal4 and
# Metal5), and the detailed router left 13,768 markers there after four
# passes, 8,924 of them on Metal2. Metal2 and Metal3 now keep half and 40%
# of their tracks back, so that the long wires take Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
