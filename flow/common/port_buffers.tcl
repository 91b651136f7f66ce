# A scan port whose net reaches logic with no buffer between (the chain
# stitching joins a chain's ends straight to its first and last flops) takes
# a buffer beside its pin, as every other port has one from the flow's port
# buffering. PORT_BUFFER_PORTS gives the ports' name patterns; a hardened
# block's pin, a buffer or an antenna diode on the net is no logic. Sourced
# in a repair round ahead of repair_design; the legalizer places the new
# buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
if {$buffer_master eq "NULL"} {
  error "port_buffers: no sg13g2_buf_4 master"
}

# a buffer, an antenna diode that the flow put beside the pin, or a block
proc port_buffers_is_buffer {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_antenna* $name]
    || [$master isBlock]}]
}

# clock ports keep their trees: the sources of the SDC's clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set listed 0
  foreach pattern $::env(PORT_BUFFER_PORTS) {
    if {[string match $pattern [$bterm getName]]} { set listed 1 }
  }
  if {!$listed} continue
  if {[llength [$net getBTerms]] != 1} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set logic {}
  foreach iterm $iterms {
    if {![port_buffers_is_buffer $iterm]} {
      lappend logic "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $logic]} continue

  # beside the pin, inside the core
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]

  set name [$bterm getName]
  set tag [regsub -all {[^A-Za-z0-9_]} $name _]
  set inst [odb::dbInst_create $block $buffer_master "port_buffer_$tag"]
  set new_net [odb::dbNet_create $block "port_buffer_${tag}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    # the port drives the buffer, and the buffer the old loads
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
  } else {
    # the old driver drives the buffer, and the buffer the port
    $bterm disconnect
    $bterm connect $new_net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
  puts "port_buffers: $name ([$bterm getIoType]) takes port_buffer_$tag, for [join $logic {, }]"
}
puts "port_buffers: $added buffers added"
