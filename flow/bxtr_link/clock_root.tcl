# The tree builder puts each root buffer at the middle of its sinks, about
# 800 um from the clock pins in the north-east corner, and leaves that wire
# to the driver outside the pin (0.24 ns of wire and a 0.31 ns edge into the
# root at the slow corner). Each cell that a clock pin drives moves beside
# the pin, so that the strong root buffers drive the wire instead.
set block [ord::get_db_block]
set core [$block getCoreArea]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

foreach name [lsort -unique $clock_ports] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    puts "clock_root: [$inst getName] ([$master getName]) moves beside $name"
  }
}
