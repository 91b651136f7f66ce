# The tree builder gives every clock net a non-default rule of double width
# and spacing, the nets below each clock gate too. In the partition's filter
# banks, 72 gated clocks with such nets crowd Metal2 among the value and
# mask flops, and the detailed router's last markers were on them for thirty
# passes. Only the trees that cross the block keep the rule: nets whose
# names the variable CLOCK_RULE_NETS matches (the port clocks' trees), or
# none where it is empty.
set block [ord::get_db_block]
set kept 0
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set name [$net getName]
  set keep 0
  foreach pattern $::env(CLOCK_RULE_NETS) {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept
  } else {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "clock rules: kept on $kept nets, cleared on $cleared"
if {[llength $::env(CLOCK_RULE_NETS)] && $kept == 0} {
  error "clock rules: no net matches CLOCK_RULE_NETS ($::env(CLOCK_RULE_NETS))"
}

# the clock trees route on the layers that the tree builder estimated them on
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && [llength $::env(CLOCK_ROUTING_LAYERS)]} {
  set_routing_layers -clock [join $::env(CLOCK_ROUTING_LAYERS) -]
}
