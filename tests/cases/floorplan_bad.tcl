# A placed partition with three faults that the floorplan check must report:
# Q1 turned to R0 so that its pins face away from the band, wd_data[0] moved
# to the north edge, and chain 2 cut at one flop's scan input.
#   openroad -exit -no_init tests/cases/floorplan_bad.tcl
#   LINK_ODB=build/bxtr_link/floorplan_bad.odb openroad -exit -no_init scripts/check_floorplan.tcl
set root [file normalize [file dirname [info script]]/../..]
read_db $root/build/bxtr_link/results/ihp-sg13g2/bxtr_link/base/3_3_place_gp.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_q1* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm "wd_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 1000}] [expr {$x + 240}] [$die yMax]

set net [[$block findBTerm "scan_in\[2\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    break
  }
}

write_db $root/build/bxtr_link/floorplan_bad.odb
