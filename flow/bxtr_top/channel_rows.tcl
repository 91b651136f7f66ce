# The placer pulled export and arbiter logic down the channels between the
# partitions, whose tracks the export port and the handoff wires need. The
# channels keep no rows above their foot, which holds the port buffers next
# to their pins, so that repair buffers stay out of them too.
set block [ord::get_db_block]
set outlines {}
foreach link {0 1 2 3} {
  set box [[$block findInst u_link$link] getBBox]
  lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set outlines [lsort -integer -index 0 $outlines]

set foot [expr {round($::env(CHANNEL_FOOT) * [$block getDbUnitsPerMicron])}]
set ::channel_rows {}
for {set link 1} {$link < 4} {incr link} {
  lassign [lindex $outlines [expr {$link - 1}]] x0 y0 left y1
  lassign [lindex $outlines $link] right
  set y0 [expr {$y0 + $foot}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lassign [$row getOrigin] x y
      lappend ::channel_rows [list [$row getName] [$row getSite] $x $y [$row getOrient] \
        [$row getSiteCount] [$row getSpacing]]
      odb::dbRow_destroy $row
    }
  }
}

# The handoff wires of partitions 2 and 3 pass over partition 1's pin group
# at the mouth of the export channel, so a band above partitions 1 and 2
# stays free of logic during global placement; its rows come back for the
# diodes and repair buffers at the partition edge.
set ::band_rows {}
set band [expr {round($::env(MOUTH_BAND) * [$block getDbUnitsPerMicron])}]
lassign [lindex $outlines 1] left y0 x1 top
lassign [lindex $outlines 2] x0 y0 right
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $left && [$box xMin] < $right && [$box yMin] >= $top && [$box yMax] <= $top + $band} {
    lassign [$row getOrigin] x y
    lappend ::band_rows [list [$row getName] [$row getSite] $x $y [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
puts "rows taken out: [llength $::channel_rows] in the channels, [llength $::band_rows] above partitions 1 and 2"
