# The partition's abstract carries no antenna values, so nets across its edge
# can break the rule in the layout while check_antennas passes. The
# partition master's inputs get the gate areas behind them
# (link_gate_areas.tcl), so that the repairs see those nets. Each
# partition input gets a diode beside its pin, and each gate that a
# partition drives gets one beside it; inside the partition its own flow
# puts one beside each of its inputs and each gate that they drive. Each
# SRAM input that a cell other than a tie cell drives gets one outside the
# SRAM's halo (input_diodes.tcl).
source [file join [file dirname [info script]] link_gate_areas.tcl]
source [file join [file dirname [info script]] .. common input_diodes.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::diodes 0

proc add_diode {net x y} {
  bxtr_add_diode $net $x $y link_diode_$::diodes
  incr ::diodes
}

for {set link 0} {$link < 4} {incr link} {
  set partition [$block findInst u_link$link]
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] <= [$outline yMin]} {
        set y [expr {[$outline yMin] - round(4 * $dbu)}]
      } else {
        set y [expr {[$outline yMax] + round(1 * $dbu)}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "partition antenna diodes: $::diodes"
bxtr_sram_input_diodes $::env(SRAM_HALO)

global_connect
detailed_placement
check_placement -verbose
