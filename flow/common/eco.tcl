# Repair of a routed block on its extracted parasitics: slew, capacitance,
# setup and hold are mended in place, and the block is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

# The start's constraints already count the port budgets from the built
# tree, and reading them a second time crashes the timer.
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# parasitics of the routed wires, read back so that the repair sees them:
# sign-off's own for each corner where ECO_PARASITICS names its folder, else
# the flow's extraction
if {$::env(ECO_PARASITICS) ne ""} {
  read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(ECO_START).spef
  read_spef $::env(RESULTS_DIR)/$::env(ECO_START).spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# the block's own edits ahead of the repair, such as port buffers and
# registers moved to leaf clock nets
foreach hook $::env(ECO_PRE_TCL) {
  source $hook
}

remove_fillers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Routing again only the nets whose cells changed left over 100,000 markers
# at the start of detailed routing, in both the plain and the incremental
# global route, while the whole block routes clean from its placement in a
# quarter of an hour. So every signal wire is removed, and the repaired
# placement is routed as a whole.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: $removed wires removed"

# Where a block routes with congestion left to the detailed router,
# ECO_GRT_ARGS says so. Antennas are repaired on the global route where
# ECO_ANTENNA_GRT is 1, and after detailed routing in up to
# ECO_ANTENNA_ROUNDS rounds (5 unless set). The top no longer uses this
# round: routed whole again, its repaired placement overflowed 4,505
# gcells, so it takes eco_incremental.tcl.
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
source $::env(FASTROUTE_TCL)
global_route {*}[eco_setting ECO_GRT_ARGS "-congestion_iterations 30 -verbose"]
if {[eco_setting ECO_ANTENNA_GRT 0]} {
  repair_antennas -iterations 5 -ratio_margin [eco_setting ECO_ANTENNA_MARGIN 10]
  check_placement -verbose
}
estimate_parasitics -global_routing
puts "eco: on the new global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

# antenna rounds, as in the flow's own routing step
set rounds 0
while {$rounds < [eco_setting ECO_ANTENNA_ROUNDS 5] && [check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
