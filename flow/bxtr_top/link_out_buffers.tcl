# A partition's output pin is a weak driver for the top's long wires: on
# top-route-7 and -8 partition 0's read-back bits drove 860 um to the
# register file through a repeater that the placement's repair put at the
# far end, with 7.4 to 8.8 ns of slew and 3.6 ns of setup lost. Each
# partition output whose farthest load lies more than LINK_OUT_REACH um
# from its pin gets a buffer beside the pin, after global placement, which
# then drives the wire; the legalizer places it.
# A reach of 0 leaves the outputs as they are.
if {$::env(LINK_OUT_REACH) > 0} {
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(LINK_OUT_BUFFER)]
if {$master eq "NULL"} {
  error "link_out_buffers: no master $::env(LINK_OUT_BUFFER)"
}
set reach [expr {$::env(LINK_OUT_REACH) * $dbu}]
set added 0
foreach link {0 1 2 3} {
  set part [$block findInst u_link$link]
  foreach iterm [$part getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # Scan outputs keep their wires: buffered, the chain between partitions
    # missed hold by 2.7 ns at the next partition's scan input, which the
    # repair did not mend (top-route-9).
    if {[string match scan_out* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] eq $part} continue
      lassign [$load getAvgXY] found x y
      set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
      lappend loads $load
    }
    set ports [$net getBTerms]
    foreach bterm $ports {
      lassign [$bterm getFirstPinLocation] found x y
      set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
    }
    if {$far <= $reach} continue
    set name "link_out_${link}_[regsub -all {[^A-Za-z0-9_]} [[$iterm getMTerm] getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    foreach bterm $ports {
      $bterm disconnect
      $bterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    # just outside the partition's edge that holds the pin
    set part_box [$part getBBox]
    set y [expr {$py >= [$part_box yMax] - 1 ? [$part_box yMax] + 2 * $dbu : $py}]
    $buffer setLocation [expr {$px - [$master getWidth] / 2}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
puts "partition output buffers: $added"
} else {
  puts "partition output buffers: none (LINK_OUT_REACH = 0)"
}
