# The stitched partition with two faults that the scan shift simulation must
# report: the tenth flop of chain 0 has its scan enable tied low, so it takes
# its functional input while shifting, and an inverter is placed between the
# tenth and eleventh flops of chain 1. Chain 2 is left intact.
#   openroad -exit -no_init tests/cases/scanshift_bad.tcl
#   scripts/scanshift/run.sh build/scanshift/scanshift_bad.v
set root [file normalize [file dirname [info script]]/../..]
read_db $root/build/bxtr_link/results/ihp-sg13g2/bxtr_link/base/3_3_place_gp.odb
set block [ord::get_db_block]
set db [ord::get_db]

# the flop whose scan input is on a net, past any buffer
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return $inst
    }
    if {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flop {block chain position} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set count 1} {$count <= $position} {incr count} {
    set flop [next_flop $net]
    if {$flop eq ""} {
      error "chain $chain ends before flop $position"
    }
    set net [[$flop findITerm Q] getNet]
  }
  return $flop
}

# chain 0: scan enable tied low at one flop
set flop [chain_flop $block 0 10]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_bad_tie]
set low [odb::dbNet_create $block scan_bad_low]
[$tie findITerm L_LO] connect $low
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $low
puts "chain 0: SCE of [$flop getName] tied low"

# chain 1: an inverter between two flops
set flop [chain_flop $block 1 10]
set next [next_flop [[$flop findITerm Q] getNet]]
set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] scan_bad_inverter]
set inverted [odb::dbNet_create $block scan_bad_inverted]
[$inverter findITerm A] connect [[$flop findITerm Q] getNet]
[$inverter findITerm Y] connect $inverted
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $inverted
puts "chain 1: inverter between [$flop getName] and [$next getName]"

file mkdir $root/build/scanshift
write_verilog $root/build/scanshift/scanshift_bad.v
