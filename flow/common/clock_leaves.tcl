# A register that the tree builder hung on an inner net of a clock tree (a
# net that also drives the tree's buffers) sees that net's long wire and
# slow edge, where its peers sit behind a leaf buffer. Each such register
# moves to the nearest leaf net of the same tree that has room under the
# fanout limit of 8, which also gives it its peers' latency. Sourced in a
# repair round, which routes the block again.
set block [ord::get_db_block]
set fanout_limit 8

proc clock_leaves_is_register {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK"
    && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]}]
}

# leaf buffers by tree: clkbuf_leaf_<n>_<tree>, the tree as in the inner
# nets clknet_<level>_<n>_<tree> and clknet_<level>_<n>__leaf_<tree>
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] -> tree]} {
    dict lappend leaves $tree $inst
  }
}

set moved 0
foreach net [$block getNets] {
  if {![regexp {^clknet_[0-9]+_[0-9]+__leaf_(.*)$} [$net getName] -> tree]
      && ![regexp {^clknet_[0-9_]+_(.*)$} [$net getName] -> tree]} continue
  set drives_buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set drives_buffers 1
    } elseif {[clock_leaves_is_register $iterm]} {
      lappend registers $iterm
    }
  }
  if {!$drives_buffers || ![llength $registers] || ![dict exists $leaves $tree]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $tree] {
      set leaf_net [[$leaf findITerm X] getNet]
      if {$leaf_net eq "NULL"} continue
      if {[llength [$leaf_net getITerms]] - 1 >= $fanout_limit} continue
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "clock_leaves: no leaf of $tree has room for [[$iterm getInst] getName]"
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    incr moved
    puts "clock_leaves: [[$iterm getInst] getName] from [$net getName] to [[[$best findITerm X] getNet] getName]"
  }
}
puts "clock_leaves: $moved registers moved to leaf nets"
