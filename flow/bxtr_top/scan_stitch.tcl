# Stitch the top's own chains by location once the cells are placed. Chain
# numbers start at SCAN_FIRST_CHAIN, one clock each from SCAN_CLOCKS, and a
# clock with two chains is split into a west and an east part. A flop whose
# output feeds only the next flop of its clock (a synchronizer's first stage)
# stays right ahead of that flop, so no chain ends on a first stage and no
# first stage drives anything else. The choice of each chain's end is in
# scan_ends.tcl (the hclk chain of top-route-5 ended on the bridge's request
# toggle, which feeds another clock).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

# scan flops by clock
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrb* [[$inst getMaster] getName]]} continue
  set clock [get_property [lindex [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] 0] full_name]
  lappend flops($clock) $inst
  set ::scan_clock([$inst getName]) $clock
}

# the flop that a flop alone feeds, on the same clock
proc sole_successor {flop} {
  set output [$flop findITerm Q]
  set net [$output getNet]
  if {[llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return ""
  }
  set next [[lindex $loads 0] getInst]
  if {![info exists ::scan_clock([$next getName])]
      || $::scan_clock([$next getName]) ne $::scan_clock([$flop getName])} {
    return ""
  }
  return $next
}

source [file join [file dirname [info script]] .. common scan_ends.tcl]

# whether a flop is clocked through a clock gate: the gated branches reach
# their registers at another time than the rest of the tree (the event FIFO
# entry that ended chain 13 of top-route-5 arrived 1.0 ns after the clock's
# port registers' mean)
proc is_gated {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
# a flop that may stand at either end of a chain: on the clock's free tree,
# in the strip above the partitions and outside the clock generator
proc tree_member {flop} {
  if {[string match u_clkgen.* [$flop getName]] || [is_gated $flop]} {
    return 0
  }
  lassign [$flop getLocation] x y
  return [expr {$y >= $::strip_bottom}]
}
# A buffer at a port, placed at its pin. For an input it returns the net
# that the buffer drives, for an output the net at its input.
proc port_buffer {bterm direction} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master port_buffer_$name]
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block ${name}_port]
    $bterm connect $port_net
  }
  set inner [odb::dbNet_create $block ${name}_inner]
  if {$direction eq "input"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm X] connect $port_net
    [$buffer findITerm A] connect $inner
  }
  return $inner
}

set ::strip_bottom [[[$block findInst u_link0] getBBox] yMax]
foreach clock [lsort -unique $::env(SCAN_CLOCKS)] {
  set chains [lsearch -all -exact $::env(SCAN_CLOCKS) $clock]

  # runs of flops that stay together, west to east by their first flop
  set following {}
  set led {}
  foreach flop $flops($clock) {
    set next [sole_successor $flop]
    if {$next ne ""} {
      dict set following [$flop getName] $next
      dict set led [$next getName] 1
    }
  }
  set leaders {}
  foreach flop $flops($clock) {
    if {![dict exists $led [$flop getName]]} {
      lappend leaders $flop
    }
  }
  set runs {}
  set taken {}
  foreach flop [concat $leaders $flops($clock)] {
    set run {}
    while {$flop ne "" && ![dict exists $taken [$flop getName]]} {
      lappend run $flop
      dict set taken [$flop getName] 1
      set flop [expr {[dict exists $following [$flop getName]] ? [dict get $following [$flop getName]] : ""}]
    }
    if {[llength $run]} {
      lassign [[lindex $run 0] getLocation] x y
      lappend runs [list $x $y $run]
    }
  }
  set runs [lsort -integer -index 0 $runs]

  # share the runs out between the clock's chains by count
  set share [expr {double([llength $flops($clock)]) / [llength $chains]}]
  set part 0
  set filled 0
  foreach index $chains {
    set members($index) {}
  }
  foreach run $runs {
    if {$filled >= ($part + 1) * $share && $part < [llength $chains] - 1} {
      incr part
    }
    lappend members([lindex $chains $part]) $run
    incr filled [llength [lindex $run 2]]
  }

  foreach index $chains {
    set chain [expr {$::env(SCAN_FIRST_CHAIN) + $index}]

    # serpentine through horizontal bands from the north, where the scan pins are
    set rows {}
    foreach run $members($index) {
      dict lappend rows [expr {-([lindex $run 1] / $band)}] $run
    }
    set ordered {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set sorted [lsort -integer -index 0 [dict get $rows $row]]
      if {!$eastward} {
        set sorted [lreverse $sorted]
      }
      lappend ordered {*}$sorted
      set eastward [expr {!$eastward}]
    }

    # The last run whose last flop has a reset, feeds no other clock, sits
    # on the free tree in the strip and reads no memory moves to the end. The
    # last two conditions are given up in turn, with a note, where no flop
    # meets them.
    set last -1
    foreach strict {2 1 0} {
      for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
        set end [lindex [lindex $ordered $last 2] end]
        if {![has_reset $end]} continue
        if {[feeds_other_clock $end]} {
          puts "scan chain $chain: [$end getName] feeds another clock and ends no chain"
          continue
        }
        if {$strict >= 1 && ![tree_member $end]} continue
        if {$strict >= 2 && [reads_memory $end]} continue
        break
      }
      if {$last >= 0} break
      puts "scan chain $chain: no end [lindex {{on the free tree} {on the free tree reading no memory}} [expr {$strict - 1}]]"
    }
    if {$last < 0} {
      error "scan chain $chain has no flop with a reset to end on"
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    # the first run whose first flop sits on the free tree in the strip
    # moves to the start, since the scan input's register is a port register
    # of the clock as well
    for {set first 0} {$first < [llength $ordered] - 1} {incr first} {
      if {[tree_member [lindex [lindex $ordered $first 2] 0]]} break
    }
    if {$first < [llength $ordered] - 1} {
      set ordered [concat [list [lindex $ordered $first]] [lreplace $ordered $first $first]]
    } else {
      puts "scan chain $chain: no start on the free tree"
    }
    set order {}
    foreach run $ordered {
      lappend order {*}[lindex $run 2]
    }

    # scan input port, past its port buffer, which is added where the RTL's
    # unread input left none
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set source [$bterm getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in_$chain"]
      $bterm connect $source
    }
    set buffered 0
    foreach iterm [$source getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set source [[[$iterm getInst] findITerm X] getNet]
        set buffered 1
      }
    }
    if {!$buffered} {
      set source [port_buffer $bterm input]
    }

    foreach inst $order {
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $source
      set source [[$inst findITerm Q] getNet]
    }

    # scan output port: the chain's end takes over from the RTL's tie low
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set tie_net [[$driver findITerm A] getNet]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $source
    } else {
      set tie_net $port_net
      $bterm disconnect
      set buffer_input [port_buffer $bterm output]
      foreach iterm [$buffer_input getITerms] {
        $iterm disconnect
        $iterm connect $source
      }
      odb::dbNet_destroy $buffer_input
    }
    set tie_terms [$tie_net getITerms]
    if {[llength $tie_terms] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex $tie_terms 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }

    puts "scan chain $chain on $clock: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
