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
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

puts "eco_hold: before repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3

# With ECO_INCREMENTAL = 1 (the top), the unchanged cells stay in place and
# only the changed nets lose their wires, for eco_incremental.tcl to route.
set incremental [expr {[info exists ::env(ECO_INCREMENTAL)] && $::env(ECO_INCREMENTAL) == 1}]
remove_fillers
if {$incremental} {
  source [file join [file dirname [info script]] eco_edits.tcl]
  eco_snapshot
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
if {$incremental} {
  eco_legalize
  eco_open_changed_nets
} else {
  detailed_placement
  check_placement -verbose
}

puts "eco_hold: after repair, on the old parasitics of the changed nets"
report_worst_slack -min -digits 3

# The next round reads the functional constraints of the start again.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_HOLD_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START).sdc $::env(RESULTS_DIR)/$::env(ECO_HOLD_OUT).sdc
