# The band between the SRAMs opens only to the east. Global placement weighs
# wire length only, and put a few gates that drive SRAM inputs under Q1, so
# their nets crossed Q1, where no vertical track is free, and the global
# router did not go round. Each gate that drives an SRAM input from under or
# over the SRAMs moves to the east end of the band, in the order of its pin,
# so that its inputs arrive past the end of Q1 and its output runs along the
# band. Tie cells stay at their pins, and detailed placement legalizes the
# rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set boxes [lmap inst $macros {$inst getBBox}]
set band_left [[lindex $boxes 0] xMin]
set band_right [[lindex $boxes 0] xMax]

# the band is the rows left between the two SRAMs
set above [expr {max([[lindex $boxes 0] yMin], [[lindex $boxes 1] yMin])}]
set below [expr {min([[lindex $boxes 0] yMax], [[lindex $boxes 1] yMax])}]
set band_bottom $above
set band_top $below
foreach placement_row [$block getRows] {
  set box [$placement_row getBBox]
  if {[$box xMin] >= $band_right || [$box yMin] < $below || [$box yMax] > $above} continue
  set band_bottom [expr {min($band_bottom, [$box yMin])}]
  set band_top [expr {max($band_top, [$box yMax])}]
}
if {$band_top <= $band_bottom} {
  error "no rows between the SRAMs"
}

# the east 60 um of the band, west to east as the pins run
set end_width [expr {60 * $dbu}]
set drivers {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {![$other isOutputSignal] || [[$driver getMaster] isBlock]} continue
      if {[regexp {^sg13g2_tie} [[$driver getMaster] getName]]} continue
      lassign [$driver getLocation] x y
      if {$x >= $band_right || ($y >= $band_bottom && $y < $band_top)} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      dict set drivers [$driver getName] [list $driver $pin_x]
    }
  }
}
set index 0
dict for {name entry} $drivers {
  lassign $entry driver pin_x
  set x [expr {$band_right - $end_width + $end_width * ($pin_x - $band_left) / ($band_right - $band_left)}]
  set y [expr {$band_bottom + ($band_top - $band_bottom) * ($index % 8 + 1) / 9}]
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  incr index
}
puts "band: [dict size $drivers] drivers of SRAM inputs moved to the east end of the band"
