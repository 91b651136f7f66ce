# Repair of a routed block on sign-off's parasitics where a global route of
# the whole block again is no choice: at the top, the repaired placement
# routed from scratch overflowed 4,505 gcells where the routed one had 97.
# Every net that the repair leaves alone keeps its wires; the new, resized
# and moved cells' nets, and those that an earlier session (eco_hold.tcl)
# opened, are routed again, globally by the incremental global route and
# then by the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_edits.tcl]
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

# The start's constraints already count the port budgets from the built
# tree, and reading them a second time crashes the timer.
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {$::env(ECO_PARASITICS) eq ""} {
  error "eco_incremental: ECO_PARASITICS must name sign-off's parasitics folder"
}
# sign-off's parasitics of each corner that the session defines (CORNERS)
set spef_files [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
foreach corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}] {
  read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $spef_files $corner]
}
puts "eco: before repair, on sign-off's parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# Sign-off read an SRAM output at 64.5 fF against its limit of 64 where
# this timer read it just under, so the pins within ECO_SPLIT_MARGIN percent
# of a limit count as well.
set split_margin [expr {[info exists ::env(ECO_SPLIT_MARGIN)] ? $::env(ECO_SPLIT_MARGIN) : 0}]
set violators [eco_electrical_violators $split_margin]
puts "eco: [llength $violators] pins over the slew or capacitance limit or within $split_margin% of it"

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
eco_touch_open_nets
eco_snapshot

# With ECO_ROUTE_ONLY = 1 the session repairs nothing and only routes the
# nets that earlier sessions opened (the hold sessions that follow the
# round on the parasitics of its own result, top.mk).
set route_only [expr {[info exists ::env(ECO_ROUTE_ONLY)] && $::env(ECO_ROUTE_ONLY) == 1}]
if {!$route_only} {
  # the block's own edits ahead of the repair
  foreach hook $::env(ECO_PRE_TCL) {
    source $hook
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  if {[info exists ::env(ECO_NEW_BUFFER)] && $::env(ECO_NEW_BUFFER) ne ""} {
    eco_strengthen_new_buffers $::env(ECO_NEW_BUFFER)
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  # After the setup repair, which would take out a repeater that its own
  # estimate finds of no use, where ECO_SPLIT_NETS is 1.
  if {[info exists ::env(ECO_SPLIT_NETS)] && $::env(ECO_SPLIT_NETS) == 1} {
    eco_split_nets $violators sg13g2_buf_4
  }
  # and the weak port buffers nearer their limits, where ECO_PORT_BUFFER_MARGIN
  # (percent) is above 0
  if {[info exists ::env(ECO_PORT_BUFFER_MARGIN)] && $::env(ECO_PORT_BUFFER_MARGIN) > 0} {
    eco_strengthen_port_buffers $::env(ECO_PORT_BUFFER_MARGIN) sg13g2_buf_4
  }
  # Then the slow nets on the paths that still miss setup by less than the
  # margin, where ECO_PATH_SLEW (ns) is above 0.
  if {[info exists ::env(ECO_PATH_SLEW)] && $::env(ECO_PATH_SLEW) > 0} {
    # ECO_PATH_SLEW_MARGIN (ns, ECO_SETUP_MARGIN where unset) widens the
    # paths that count, since the round's view of a path can be better than
    # sign-off's after routing (see config.mk)
    set path_margin [expr {[info exists ::env(ECO_PATH_SLEW_MARGIN)] && $::env(ECO_PATH_SLEW_MARGIN) ne "" ?
      $::env(ECO_PATH_SLEW_MARGIN) : $::env(ECO_SETUP_MARGIN)}]
    set slow_pins [eco_slow_path_pins $::env(ECO_PATH_SLEW) $path_margin]
    puts "eco: [llength $slow_pins] nets on paths within $path_margin ns of missing with a pin slew over $::env(ECO_PATH_SLEW) ns"
    eco_split_nets $slow_pins sg13g2_buf_4
  }
  # Hold is mended here unless ECO_ROUND_HOLD is 0, where sessions of a
  # single corner (eco_hold.tcl) mend it ahead of this round and again after
  # it, on the parasitics of its result (see there and top.mk).
  if {![info exists ::env(ECO_ROUND_HOLD)] || $::env(ECO_ROUND_HOLD) != 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
}
eco_legalize
eco_open_changed_nets

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing
puts "eco: on the incremental global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

# antenna rounds on the routed wires, as in the flow's own routing step, up
# to ECO_ANTENNA_ROUNDS (none at the top, where the diodes that such a round
# put into the partition pin groups did not route clean)
set rounds 0
set limit [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 0}]
# The incremental global route of the repaired nets leaves congestion
# (accepted above), so the antenna repair's own global route of the diode
# nets accepts it too, or the detailed router refuses the guides (DRT-0352).
# ECO_ANTENNA_MARGIN (percent, 0 where unset) widens the ratio that each
# round repairs to: on top-eco-5 sign-off read one net at 205.8 against 200
# after rounds that had left none by the router's own count.
set antenna_margin [expr {[info exists ::env(ECO_ANTENNA_MARGIN)] ? $::env(ECO_ANTENNA_MARGIN) : 0}]
while {$rounds < $limit && [check_antennas]} {
  repair_antennas -allow_congestion -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
