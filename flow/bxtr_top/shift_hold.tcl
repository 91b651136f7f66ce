# Hold repair on the built tree and before global routing, in sessions of
# their own: a second SDC read into the flow's session stops the timer (an
# input delay with a reference pin can't be replaced), and in shift every
# clock is clk_core through the test muxes, so the functional constraints
# do not show these paths at their real skew. top.mk runs it twice, in
# sessions of the fast corner alone: the functional mode (HOLD_SDC, from
# 4_cts to 4_1_hold), then the shift mode (from 4_1_hold to 4_2_shift).
# With the slow corner defined as well, the timer takes the slow delays
# for clk_port's and clk_stat's source paths at fast and reads every hold
# check from clk_core into them 0.47 ns short (top-eco-10); the tree's own
# repair then put 1,935 hold buffers in (top-route-22).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start [expr {[info exists ::env(HOLD_START)] ? $::env(HOLD_START) : "4_cts"}]
set out [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "4_2_shift"}]
set hold_sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : $::env(SHIFT_SDC)}]
# the functional mode at the flow's hold margin, the shift mode at its own
set margin [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SLACK_MARGIN) : $::env(SHIFT_HOLD_MARGIN)}]
read_db $::env(RESULTS_DIR)/$start.odb
source [file join [file dirname [info script]] clock_gate_check.tcl]
source $::env(TOP_SET_RC)

set ::clock_tree_built 1
source $hold_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "hold ([file tail $hold_sdc]): before repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3

repair_timing -hold -hold_margin $margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "hold ([file tail $hold_sdc]): after repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

orfs_write_db $::env(RESULTS_DIR)/$out.odb
file copy -force $::env(RESULTS_DIR)/$start.sdc $::env(RESULTS_DIR)/$out.sdc
