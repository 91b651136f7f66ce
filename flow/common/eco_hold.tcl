# Hold repair of a routed block in a mode of its own (ECO_HOLD_SDC, the
# shift mode): the flow's own rounds load the functional constraints only,
# and a second SDC read into that session stops the timer (an input delay
# with a reference pin can't be replaced). So a fresh session reads the
# mode's constraints alone on the routed database, with sign-off's
# parasitics, mends hold there and legalizes; the round that follows
# (eco_incremental.tcl) repairs the functional mode and routes the changed
# nets.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_START).odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl

# the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]

if {$::env(ECO_PARASITICS) eq ""} {
  error "eco_hold: ECO_PARASITICS must name sign-off's parasitics folder"
}
# Sign-off's parasitics of each corner that the session defines. Hold is
# mended at fast, in a session of the fast corner alone where CORNERS is
# fast: with the slow corner defined as well, the timer takes the slow
# delays for a generated clock's source path at fast (the divider flop and
# the test clock mux of clk_port), and so read clk_port 0.47 ns late at fast
# and every hold check from clk_core into it that much short: -0.145 ns at
# partition 3's scan input where a fast session and sign-off read +0.325
# and +0.355 ns, and the round put 1.25 ns of delay cells there, on a
# path that then missed setup by 1.316 ns (top-eco-10).
set spef_files [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
foreach corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}] {
  read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $spef_files $corner]
}

puts "eco_hold: before repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3

# With ECO_INCREMENTAL = 1 (the top), the unchanged cells stay in place and
# only the changed nets lose their wires, for eco_incremental.tcl to route.
set incremental [expr {[info exists ::env(ECO_INCREMENTAL)] && $::env(ECO_INCREMENTAL) == 1}]
remove_fillers
# Where an earlier session has opened nets, the design no longer counts as
# routed and the repair gives the nets of its new cells no global route,
# and the incremental global route of the round that follows routes no
# net that has none (ten hold buffer nets of top-eco-11's functional
# session stayed unrouted to the end). With ECO_HOLD_GRT = 1 this session
# keeps an incremental global route open over its repair, so that every
# net that it changes leaves with one.
set own_route [expr {$incremental && [info exists ::env(ECO_HOLD_GRT)] && $::env(ECO_HOLD_GRT) == 1}]
if {$incremental} {
  source [file join [file dirname [info script]] eco_edits.tcl]
  eco_snapshot
}
if {$own_route} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
if {$incremental} {
  eco_legalize
  eco_open_changed_nets
  if {$own_route} {
    global_route -end_incremental -allow_congestion
  }
} else {
  detailed_placement
  check_placement -verbose
}

puts "eco_hold: after repair, on the old parasitics of the changed nets"
report_worst_slack -min -digits 3

# The next round reads the functional constraints of the start again.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_HOLD_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START).sdc $::env(RESULTS_DIR)/$::env(ECO_HOLD_OUT).sdc
