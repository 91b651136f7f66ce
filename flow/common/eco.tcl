# Repair of a routed block on its extracted parasitics: slew, capacitance,
# setup and hold are mended in place, and only the nets whose pins changed
# are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

# The start's constraints already count the port budgets from the built
# tree, and reading them a second time crashes the timer.
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# scan buffers
# A bracket in an instance name breaks name matching in the extracted
# parasitics, so the buffers take the port name without brackets.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {scan_out\[*\]_scan_buffer} $name]} {
    $inst rename [string map {[ _ ] {}} $name]
  }
}

# parasitics of the routed wires, read back so that the repair sees them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_START).spef
read_spef $::env(RESULTS_DIR)/$::env(ECO_START).spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# placement and connections before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells lose their wires, and so do nets
# whose pins changed, such as two nets joined where a buffer was removed.
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# The router writes off-grid jogs into the wires that reach the SRAM and
# port pins, and reading them back stops it (DRT-1010), so those nets are
# routed again too.
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set edge [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set edge 1 }
  }
  if {$edge} {
    dict set touched [$net getName] $net
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"

# Only the nets without wires are routed. Incremental routing takes long on
# one thread (50 minutes here), but a plain global route ignores the wires
# that stay, and detailed routing then started with 195,000 markers.
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
