# The tree builder's latency balancer judges each branch before the wires of
# the tree are estimated. It put delay buffers above most filter clock gates,
# whose registers then arrived 0.1 to 0.15 ns at the slow corner after the
# slowest branch without a delay buffer. A delay buffer is taken out
# wherever every register below it still arrives within CLOCK_TRIM_WINDOW
# of that slowest branch.
set block [ord::get_db_block]
set window $::env(CLOCK_TRIM_WINDOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_trim_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc clock_trim_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# buffers, inverters and clock gates pass the clock on; every other pin is a sink
proc clock_trim_passes {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master]
    && [[$iterm getMTerm] getName] in {A CLK}}]
}

# earliest sink arrival below each cell of the tree, its driver, the delay
# of each delay buffer, and the cells in order from the root
proc clock_trim_walk {net driver delayed} {
  upvar earliest earliest parent parent delay delay order order latest latest
  set low 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[clock_trim_passes $iterm]} {
      set inst [$iterm getInst]
      set output [clock_trim_output $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set below_delayed [expr {$delayed || [string match delaybuf_* [$inst getName]]}]
      lappend order $inst
      set parent([$inst getName]) $driver
      if {[string match delaybuf_* [$inst getName]]} {
        set delay([$inst getName]) [expr {[clock_trim_arrival $output] - [clock_trim_arrival $iterm]}]
      }
      set below [clock_trim_walk [$output getNet] [$inst getName] $below_delayed]
      set earliest([$inst getName]) $below
      set low [expr {min($low, $below)}]
    } else {
      set arrival [clock_trim_arrival $iterm]
      set low [expr {min($low, $arrival)}]
      if {!$delayed} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  return $low
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} continue
    array unset earliest
    array unset parent
    array unset delay
    set order {}
    set latest 0
    clock_trim_walk [$bterm getNet] "" 0
    set floor [expr {$latest - $window}]

    # top down, each removal lowering the branch below it
    array unset lowered
    set removed 0
    foreach inst $order {
      set name [$inst getName]
      set drop 0
      if {[info exists lowered($parent($name))]} {
        set drop $lowered($parent($name))
      }
      set lowered($name) $drop
      if {![string match delaybuf_* $name]} continue
      if {$earliest($name) - $drop - $delay($name) < $floor} continue

      # the loads move up to the buffer's input net
      set upper [[$inst findITerm A] getNet]
      set output [clock_trim_output $inst]
      set lower [$output getNet]
      foreach iterm [$lower getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $upper
      }
      set lowered($name) [expr {$drop + $delay($name)}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $lower
      incr removed
    }
    puts [format "clock_trim: %s, slowest branch without delay buffers %.3f ns, %d delay buffers removed" \
      [get_name $clock] $latest $removed]
  }
}
