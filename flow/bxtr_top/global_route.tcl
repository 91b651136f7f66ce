# Global routing of the top, written out with the congestion it ends with.
# The flow's own step routes again after its power recovery without
# accepting congestion, and stops there, so this step replaces it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
