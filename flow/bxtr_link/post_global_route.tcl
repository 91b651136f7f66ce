# repair on the global route
# The flow's own repair at this stage ended its incremental route with
# GRT-0116 on a few gcells in the band between the SRAMs, where the first
# route of the same nets had converged, and stopped the flow. The repair
# runs here instead, with the same margins, and its incremental routes
# accept that congestion for the detailed router to clear, as the repair of
# the routed block does. The antenna repair of this stage follows it, since
# the estimator refuses a repair after the diodes are placed (EST-0104).
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

repair_antennas -iterations 5 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
