# The routed top with each chain of SCAN_END_CHAINS ending on a flop with a
# reset (scan_end.tcl): only the nets that the move changes are routed
# again, by the incremental global route and the detailed router, and the
# rest of the layout keeps its wires.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(COMMON_FLOW_DIR)/eco_edits.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
eco_snapshot
source $::env(TOP_FLOW_DIR)/scan_end.tcl
if {[eco_open_changed_nets] == 0} {
  error "scan_end_eco: no net changed"
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_end.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_scan_end_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
