# Global routing of the top with repair on its parasitics. The flow's own
# step routes again after its power recovery without accepting congestion,
# and stops there, so this step replaces it.
source $::env(SCRIPTS_DIR)/load.tcl
if {[file exists $::env(RESULTS_DIR)/4_2_shift.odb]} {
  load_design 4_2_shift.odb 4_2_shift.sdc
} else {
  puts "global_route: no shift-mode hold stage, starting from the tree"
  load_design 4_cts.odb 4_cts.sdc
}

# the top's layer parasitics (set_rc.tcl), which the repair below reads
source $::env(TOP_SET_RC)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_1_grt_electrical_before.rpt

if {![env_var_equals SKIP_INCREMENTAL_REPAIR 1]} {
  # slew and capacitance first, then setup and hold, each legalized and its
  # changed nets routed again before the next one reads the wires
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  estimate_parasitics -global_routing

  # The setup repair stops after GRT_REPAIR_ITERATIONS moves where it is
  # set: on a detoured route its last hundreds of moves left the worst path
  # unchanged (stack-b, stack-d).
  set limit {}
  if {[info exists ::env(GRT_REPAIR_ITERATIONS)]} {
    set limit [list -max_iterations $::env(GRT_REPAIR_ITERATIONS)]
  }
  repair_timing_helper -setup {*}$limit
  # Where HOLD_FAST_SESSIONS is 1, hold waits for the repair round on the
  # routed top, in sessions of the fast corner alone (shift_hold.tcl).
  if {![info exists ::env(HOLD_FAST_SESSIONS)] || $::env(HOLD_FAST_SESSIONS) != 1} {
    repair_timing_helper -hold
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  estimate_parasitics -global_routing
  puts "after repair"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
}

# Antennas on the global route, with a margin since the detailed route's
# wires run longer than the guides. The diodes beside the partition pins
# stand from before global routing. The repair's own incremental route of
# the diode nets accepts the congestion that the repair's route left, as
# the incremental routes above do: without that it had not ended after 17
# minutes (top-route-7).
if {![env_var_equals SKIP_ANTENNA_REPAIR 1]} {
  repair_antennas -iterations 5 -ratio_margin $::env(GRT_ANTENNA_MARGIN) -allow_congestion
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_1_grt_electrical.rpt
report_tns -digits 3
report_design_area

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
