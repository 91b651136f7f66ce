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
set mouth_rows [llength $::band_rows]

# With the rows beside and below the partition row, the placer spread the
# strip's logic into them: the home vector went 500 to 1,000 um down the
# west channel and along the south rows (top-route-10), and with the home
# vector held in the strip, parts of the queue and descriptor logic went
# there instead (top-route-11). With GPL_STRIP_ONLY = 1 those rows are out
# during global placement too, so that only the strip and the channel feet
# take logic, and come back after it for the port buffers, diodes and
# repair buffers (post_global_place.tcl, which also puts the south ports'
# buffers back beside their pins).
set side_rows 0
if {[info exists ::env(GPL_STRIP_ONLY)] && $::env(GPL_STRIP_ONLY) == 1} {
  lassign [lindex $outlines 0] row_left row_bottom
  lassign [lindex $outlines 3] x0 y0 row_right row_top
  foreach row [$block getRows] {
    set box [$row getBBox]
    set south [expr {[$box yMax] <= $row_bottom}]
    set side [expr {[$box yMin] >= $row_bottom && [$box yMax] <= $row_top &&
      ([$box xMax] <= $row_left || [$box xMin] >= $row_right)}]
    if {$south || $side} {
      lassign [$row getOrigin] x y
      lappend ::band_rows [list [$row getName] [$row getSite] $x $y [$row getOrient] \
        [$row getSiteCount] [$row getSpacing]]
      odb::dbRow_destroy $row
      incr side_rows
    }
  }
}
puts "rows taken out: [llength $::channel_rows] in the channels, $mouth_rows above partitions 1 and 2, $side_rows beside and below the partitions"
