# Antenna diodes on inputs whose gates the router's own check does not see
# in full. Sourced before global routing, at both levels.
#
# check_antennas judges a macro's pin by what its LEF states. The abstract
# of a hardened partition states no antenna values, so the gates inside it
# count only in the GDS. An SRAM's own wire takes up to 41% of the limit,
# and repair_antennas leaves some of its inputs over it even with a ratio
# margin of 45%. The kit's rule counts a diode or driver
# only from the metal that joins it, so a diode protects the gates that the
# same or a lower metal joins to it: one beside each gate is joined by the
# lowest metal that reaches the gate.
#
# bxtr_port_input_diodes: a diode beside each input pin of the block, and
# beside each gate that the input drives (used in the partition, whose
# inputs the top's wires reach).
# bxtr_sram_input_diodes HALO: a diode beside each SRAM input that a cell
# other than a tie cell drives, just outside the SRAM's halo (HALO um) on
# the pin's side. A tied input's driver is its own tie cell, which the flow
# puts beside the pin (repair_tie_fanout), and its diffusion protects the
# gate as a diode would.
# Each caller then runs global_connect and detailed_placement.

set ::input_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$::input_diode_master eq "NULL"} {
  error "input_diodes: no sg13g2_antennanp in the libraries"
}

# a diode on NET at X Y (database units), for the legalizer to move
proc bxtr_add_diode {net x y name} {
  set inst [odb::dbInst_create [ord::get_db_block] $::input_diode_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

# a diode's position X Y clamped into the core
proc bxtr_in_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$::input_diode_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$::input_diode_master getHeight])}]
  return [list $x $y]
}

# the kit's tie cells, sg13g2_tielo and sg13g2_tiehi (the flow's tie
# variables are unset at this stage)
proc bxtr_is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc bxtr_port_input_diodes {} {
  set block [ord::get_db_block]
  set pins 0
  set gates 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [bxtr_in_core $x $y] x y
    bxtr_add_diode $net $x $y input_pin_diode_$pins
    incr pins
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {![$load isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
      lassign [$inst getLocation] x y
      bxtr_add_diode $net $x $y input_gate_diode_$gates
      incr gates
    }
  }
  puts "input diodes: $pins beside input pins, $gates beside the gates that they drive"
  return [expr {$pins + $gates}]
}

proc bxtr_sram_input_diodes {halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo * $dbu)}]
  set height [$::input_diode_master getHeight]
  set count 0
  set tied 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set driven 0
      set by_tie 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
          if {[bxtr_is_tie [$other getInst]]} { set by_tie 1 }
        }
      }
      if {$by_tie} { incr tied; continue }
      if {!$driven && [llength [$net getBTerms]] == 0} continue
      # just outside the halo, on the edge nearest the pin
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set below [expr {$y - [$outline yMin]}]
      set above [expr {[$outline yMax] - $y}]
      set left [expr {$x - [$outline xMin]}]
      set right [expr {[$outline xMax] - $x}]
      set nearest [lindex [lsort -integer [list $below $above $left $right]] 0]
      if {$nearest == $below} {
        set y [expr {[$outline yMin] - $halo - $height}]
      } elseif {$nearest == $above} {
        set y [expr {[$outline yMax] + $halo}]
      } elseif {$nearest == $left} {
        set x [expr {[$outline xMin] - $halo - [$::input_diode_master getWidth]}]
      } else {
        set x [expr {[$outline xMax] + $halo}]
      }
      lassign [bxtr_in_core $x $y] x y
      bxtr_add_diode $net $x $y sram_input_diode_$count
      incr count
    }
  }
  puts "SRAM input diodes: $count, none on the $tied inputs that a tie cell drives"
  return $count
}
