# The clock nets are routed on Metal4 and Metal5 (clock_rules.tcl), so the
# tree builder and the repairs after it estimate them on those layers.
set_wire_rc -clock -layers $::env(CLOCK_ROUTING_LAYERS)
