# Chains are stitched by location after global placement. Chain k runs from
# scan_in[k] to scan_out[k] through the flops of the clock port named k-th in
# SCAN_CLOCKS, and a clock with several chains shares them out in order of
# place. A flop whose output feeds only the next flop of its domain (such as
# a synchronizer's first stage) is kept right ahead of it, so no chain ends
# on a synchronizer's first stage and no such stage drives anything else.
# Each chain then ends on a run chosen as in scan_ends.tcl, so that its scan
# output is known after reset (the word FIFO's entries have none).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_height [expr {5 * 3.78 * $dbu}]
set chain_clocks $::env(SCAN_CLOCKS)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the clock port behind a clock pin, and whether the clock is inverted on the way
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set inverted [expr {!$inverted}]
      set net [input_net $inst]
    } elseif {[regexp {^sg13g2_(buf_|dlygate|clkbuf)} $master]} {
      set net [input_net $inst]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# scan flops by clock port and edge
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [clock_source [$inst findITerm CLK]] clock inverted
  dict lappend domains [list $clock $inverted] $inst
  set ::scan_domain([$inst getName]) [list $clock $inverted]
  set ::scan_clock([$inst getName]) $clock
}
foreach key [dict keys $domains] {
  lassign $key clock inverted
  if {$clock ni $chain_clocks} {
    error "flops on $clock, which has no scan chain"
  }
}

# the flop that a flop feeds alone, within its own domain
proc sole_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads [lsearch -all -inline -not [$net getITerms] [$flop findITerm Q]]
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![info exists ::scan_domain([$next getName])]} {
    return ""
  }
  if {$::scan_domain([$next getName]) ne $::scan_domain([$flop getName])} {
    return ""
  }
  return $next
}

# serpentine rank from the north edge, the first band running west
proc place_rank {inst core band_height} {
  lassign [$inst getLocation] x y
  set band [expr {([$core yMax] - $y) / int($band_height)}]
  set along [expr {$band % 2 ? $x : [$core xMax] - $x}]
  return [list $band $along]
}

# runs of flops that stay together, ordered by place
proc ordered_runs {flops core band_height} {
  set following {}
  set led {}
  foreach flop $flops {
    set next [sole_successor $flop]
    if {$next ne ""} {
      dict set following [$flop getName] $next
      dict set led [$next getName] 1
    }
  }

  # runs start at flops that nothing leads, then whatever is left of a closed loop
  set leaders {}
  foreach flop $flops {
    if {![dict exists $led [$flop getName]]} {
      lappend leaders $flop
    }
  }
  set runs {}
  set taken {}
  foreach flop [concat $leaders $flops] {
    set run {}
    while {$flop ne "" && ![dict exists $taken [$flop getName]]} {
      lappend run $flop
      dict set taken [$flop getName] 1
      set flop [expr {[dict exists $following [$flop getName]] ? [dict get $following [$flop getName]] : ""}]
    }
    if {[llength $run]} {
      lappend runs [list {*}[place_rank [lindex $run 0] $core $band_height] $run]
    }
  }

  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $runs]]
  return [lmap entry $sorted {lindex $entry 2}]
}

# chain members, falling-edge flops of a clock ahead of its rising-edge ones
set chains {}
set chain 0
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all $chain_clocks $clock]
  set runs {}
  foreach inverted {1 0} {
    if {[dict exists $domains [list $clock $inverted]]} {
      lappend runs {*}[ordered_runs [dict get $domains [list $clock $inverted]] $core $band_height]
    }
  }
  set total 0
  foreach run $runs {
    incr total [llength $run]
  }
  set share [expr {double($total) / [llength $indices]}]
  set part 0
  set filled 0
  foreach index $indices {
    dict set chains $index {}
  }
  foreach run $runs {
    if {$filled >= ($part + 1) * $share && $part < [llength $indices] - 1} {
      incr part
    }
    set index [lindex $indices $part]
    dict lappend chains $index $run
    incr filled [llength $run]
  }
}

source [file join [file dirname [info script]] scan_ends.tcl]

# The last run whose last flop has a reset, feeds no other clock and reads
# no memory or flop without a reset moves to the end. The last condition is
# given up, with a note, where no flop meets it.
dict for {index runs} $chains {
  set last -1
  foreach strict {1 0} {
    for {set last [expr {[llength $runs] - 1}]} {$last >= 0} {incr last -1} {
      set end [lindex $runs $last end]
      if {![has_reset $end] || [feeds_other_clock $end]} continue
      if {$strict && [reads_memory $end 1]} continue
      break
    }
    if {$last >= 0} break
    puts "scan chain $index: no end that reads only reset flops"
  }
  if {$last < 0} {
    error "scan chain $index has no flop with a reset to end on"
  }
  set runs [concat [lreplace $runs $last $last] [list [lindex $runs $last]]]
  dict set chains $index [concat {*}$runs]
}

proc q_net {block flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
  }
  return [$q getNet]
}

# the net behind a port, past any port buffer
proc port_input_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm X] getNet]
    }
  }
  return $net
}

# drive a scan output from the chain's last flop, in place of its tie cell
proc drive_output {block db name source near} {
  set net [[$block findBTerm $name] getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set net [input_net [$driver getInst]]
    set driver [net_driver $net]
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    if {![regexp {^sg13g2_tie} [[$tie getMaster] getName]]} {
      error "$name is driven by [$tie getName], not by a tie cell"
    }
    $driver disconnect
    odb::dbInst_destroy $tie
  }
  if {[llength [$net getBTerms]]} {
    # a bracket in an instance name breaks name matching in the extracted parasitics
    set buffer_name [string map {[ _ ] {}} $name]_scan_buffer
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $buffer_name]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    foreach load [$net getITerms] {
      $load disconnect
      $load connect $source
    }
    odb::dbNet_destroy $net
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {index flops} $chains {
  set clock [lindex $chain_clocks $index]
  if {![llength $flops]} {
    error "scan chain $index on $clock has no flops"
  }
  set previous [port_input_net $block "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [q_net $block $flop]
  }
  drive_output $block $db "scan_out\[$index\]" $previous [lindex $flops end]
  puts $report "chain $index clock $clock flops [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $report
puts "scan_stitch: [dict size $chains] chains, see scan_chains.rpt"

# the port buffers of global placement and the scan output buffers join the supplies
global_connect
