# Hold repair in the shift mode, on the built tree and before global
# routing, in a session of its own: a second SDC read into the flow's
# session stops the timer (an input delay with a reference pin can't be
# replaced), and in shift every clock is clk_core through the test muxes,
# so the functional constraints do not show these paths at their real skew.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source [file join [file dirname [info script]] clock_gate_check.tcl]
source $::env(TOP_SET_RC)

set ::clock_tree_built 1
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "shift hold: before repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3

repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "shift hold: after repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

orfs_write_db $::env(RESULTS_DIR)/4_2_shift.odb
file copy -force $::env(RESULTS_DIR)/4_cts.sdc $::env(RESULTS_DIR)/4_2_shift.sdc
