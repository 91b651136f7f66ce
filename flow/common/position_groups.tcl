# Groups of placed pins by position, for the leaf and buffer trees that
# the flow builds by script (post_cts.tcl, constant_ports.tcl): each entry
# of a list is {object x y} in database units.

# the half perimeter of the entries' bounding box
proc span {placed} {
  set xs [lmap entry $placed {lindex $entry 1}]
  set ys [lmap entry $placed {lindex $entry 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# the entries split in halves across their longer side until each group
# spans no more than limit
proc local_groups {placed limit} {
  if {[llength $placed] < 2 || [span $placed] <= $limit} {
    return [list $placed]
  }
  set xs [lmap entry $placed {lindex $entry 1}]
  set ys [lmap entry $placed {lindex $entry 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $placed]
  set half [expr {[llength $sorted] / 2}]
  return [concat [local_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [local_groups [lrange $sorted $half end] $limit]]
}
