# With 300 um between buffers, the tree builder gave the roots of the
# queue's compact gated trees (head_clk, lower_clk, the upper gate) 16 and
# 32 leaf buffers, over Liberty's fanout limit of 8, which binds clocks too.
# Each clock buffer over the limit gets a level of buffers of its own kind
# in between, one at the middle of each group of at most eight loads, the
# groups split along the longer side of their spread.
set block [ord::get_db_block]
set limit $::env(CLOCK_FANOUT_LIMIT)

proc clock_fanout_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_fanout_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex [clock_fanout_xy $load] 0}]
  set ys [lmap load $loads {lindex [clock_fanout_xy $load] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap load $loads {list [lindex [clock_fanout_xy $load] $axis] $load}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_fanout_groups [lrange $sorted 0 $half-1] $limit] \
    [clock_fanout_groups [lrange $sorted $half end] $limit]]
}

set added 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $limit} continue

  set master [$inst getMaster]
  set index 0
  foreach group [clock_fanout_groups $loads $limit] {
    set sx 0
    set sy 0
    foreach load $group {
      lassign [clock_fanout_xy $load] x y
      incr sx $x
      incr sy $y
    }
    set name "[$inst getName]_split$index"
    set buffer [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block "${name}_net"]
    $group_net setSigType CLOCK
    foreach load $group {
      $load disconnect
      $load connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
    incr added
  }
  puts "clock_fanout: [$inst getName] drove [llength $loads] loads, now $index buffers"
}
puts "clock_fanout: $added buffers added"
