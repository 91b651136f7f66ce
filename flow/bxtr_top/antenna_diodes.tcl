# The partition's abstract carries no antenna values, so nets across its edge
# can break the rule in the layout while check_antennas passes. Each
# partition input gets a diode beside its pin, and each gate that a
# partition drives gets one beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::diode_master link_diode_$::diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diodes
}
set ::diode_master $diode_master
set ::diodes 0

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

global_connect
detailed_placement
check_placement -verbose
