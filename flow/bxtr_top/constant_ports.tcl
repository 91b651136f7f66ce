# Constant test ports
# test_mode is held in both sign-off modes and reaches the four clock muxes
# of the clock generator, each partition's pin and a few gates across the
# whole strip. The muxes are do-not-touch, so the flow's repair leaves the
# port net as it is (no buffer can go before their select pins), and on
# top-route-21 its 3.3 mm net gave 2.9 ns of slew at slow, over the limit.
# The port keeps the muxes; its other loads are grouped by position into
# groups of at most CONSTANT_GROUP_SPAN um, each behind a buffer at its
# centre, and the group buffers are chained from a buffer beside the pin,
# nearest first, so that no net of the tree is longer than a hop between
# neighbouring groups. The delay of the chain is of no account: the port
# is a constant. CONSTANT_PORTS names the ports; sourced in a repair round
# ahead of repair_design, whose legalization places the new buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_8]
if {$master eq "NULL"} {
  error "constant_ports: no sg13g2_buf_8 master"
}

source [file join [file dirname [info script]] .. common position_groups.tcl]

proc constant_ports_buffer {block master name x y input} {
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

set limit [expr {$::env(CONSTANT_GROUP_SPAN) * $dbu}]
set added 0
foreach name $::env(CONSTANT_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "constant_ports: no port $name"
  }
  set net [$bterm getNet]
  set kept 0
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      incr kept
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$inst getLocation] x y
    }
    lappend points [list $iterm $x $y]
  }
  if {![llength $points]} continue
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set tag [regsub -all {[^A-Za-z0-9_]} $name _]
  set feed [constant_ports_buffer $block $master constant_${tag}_root $px $py $net]
  incr added
  # groups nearest the pin first
  set groups {}
  foreach group [local_groups $points $limit] {
    set gx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
    lappend groups [list [expr {abs($gx - $px) + abs($gy - $py)}] $gx $gy $group]
  }
  set index 0
  foreach entry [lsort -integer -index 0 $groups] {
    lassign $entry distance gx gy group
    set group_net [constant_ports_buffer $block $master constant_${tag}_$index $gx $gy $feed]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    set feed $group_net
    incr index
    incr added
  }
  puts "constant_ports: $name keeps $kept do-not-touch loads, [llength $points] others behind a chain of $index group buffers"
}
puts "constant_ports: $added buffers added"
