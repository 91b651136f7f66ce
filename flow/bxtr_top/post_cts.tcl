set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_stage [$block findNet $::first_stage]

proc move_load {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

proc input_loads {net} {
  return [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# With legal = 1 (and CLOCK_DETOUR above 0, below), or legal = 2, the
# buffer takes the nearest free site to its point at once (put_cell,
# clock_trunks.tcl) instead of waiting for the legalizer, which moved such
# buffers up to 331 um on top-route-27's tree.
proc new_buffer {master name x y input {legal 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  if {($legal == 1 && $::env(CLOCK_DETOUR) > 0) || $legal == 2} {
    place_near $buffer $x $y
  } else {
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  return $net
}

# a cell at the nearest free site to x y (um), or at x y for the legalizer
# where no row within reach has room
proc place_near {inst x y} {
  if {[catch {put_cell $inst $x $y}]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
}

# clock generator buffers
# The first stage and the roots of clk_stat and hclk are fixed in the row
# above the clock generator cells, beside their drivers. Left to the
# legalizer, the first stage moved 600 um from the pin and added 0.2 ns to
# every clock.
set mux [$block findInst u_clkgen.u_port_mux.u_mux]
set row_y [expr {[[$mux getBBox] yMin] + [[$mux getMaster] getHeight]}]
set row ""
foreach candidate [$block getRows] {
  if {[[$candidate getBBox] yMin] == $row_y} { set row $candidate }
}
if {$row eq ""} {
  error "no row above the clock generator"
}
set site [[$row getSite] getWidth]
lassign [$row getOrigin] row_x
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $row_y || [$box yMin] >= $row_y + [[$mux getMaster] getHeight]} continue
  lappend taken [list [$box xMin] [$box xMax]]
}
foreach name {clk_core_stage clk_stat_root hclk_root} driver {NULL u_clkgen.u_stat_mux.u_mux u_clkgen.u_hclk_mux.u_mux} {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  if {$driver eq "NULL"} {
    lassign [[$block findBTerm clk_core] getFirstPinLocation] found x
  } else {
    set x [[[$block findInst $driver] getBBox] xMin]
  }
  set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
  set free 0
  while {!$free} {
    set free 1
    foreach used $taken {
      if {$x < [lindex $used 1] && $x + $width > [lindex $used 0]} {
        set free 0
        set x [expr {$row_x + (([lindex $used 1] - $row_x + $site - 1) / $site) * $site}]
      }
    }
  }
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend taken [list $x [expr {$x + $width}]]
}

# dividers, test bypass cells and the forwarded clock back on their nets
# The bypass cells of rx_wclk and hclk sit on the first stage until their
# delay stages are built below.
foreach entry [concat $::early_pins $::shift_pins] {
  lassign $entry inst_name pin net_name
  move_load [[$block findInst $inst_name] findITerm $pin] [$block findNet $net_name]
}

# reset synchronizers of the trunk clocks on their partition taps
foreach entry $::leaf_pins {
  lassign $entry inst_name pin net_name
  move_load [[$block findInst $inst_name] findITerm $pin] [$block findNet $net_name]
}

# branch buffer back on the first stage
# The tree builder hangs the buffer that leads to the branches beside and
# below the partitions under its own buffers, like any buffer input on a
# root, and the delay stages below would then delay them with the tree.
set branch_buffer [$block findInst clk_core_branch]
if {$branch_buffer ne "NULL"} {
  move_load [$branch_buffer findITerm A] $first_stage
}

# displaced tree buffers
# The legalizer after the tree builder moves a buffer whose point has no
# room far from it: on top-route-27's tree it put clkbuf_6_29 and 6_28 of
# clk_core in the top row, 530 and 830 um off the way from their parent to
# their loads, and the queue and event key registers behind them were the
# latest of clk_core (2.99 ns at slow, estimated), 0.7 ns after the mean;
# the event FIFO's gated trees took 300 to 530 um detours the same way.
# Where CLOCK_DETOUR is above 0, a tree builder's buffer whose way from its
# parent through it to its loads' centre is longer than the straight one by
# more than that (um), and that stands more than half of it from that
# centre, moves to the nearest free site to the centre (put_cell), fixed.
set displaced 0
if {$::env(CLOCK_DETOUR) > 0} {
  row_gaps
  set limit [expr {$::env(CLOCK_DETOUR) * $dbu}]
  set moves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} continue
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    set parent [net_driver [$input getNet]]
    set loads [input_loads [$output getNet]]
    if {$parent eq "NULL" || ![llength $loads]} continue
    lassign [$parent getAvgXY] found px py
    lassign [$output getAvgXY] found bx by
    set cx 0.0
    set cy 0.0
    foreach load $loads {
      lassign [$load getAvgXY] found lx ly
      set cx [expr {$cx + $lx}]
      set cy [expr {$cy + $ly}]
    }
    set cx [expr {$cx / [llength $loads]}]
    set cy [expr {$cy / [llength $loads]}]
    set detour [expr {abs($px - $bx) + abs($py - $by) + abs($bx - $cx) + abs($by - $cy) - abs($px - $cx) - abs($py - $cy)}]
    if {$detour > $limit && abs($bx - $cx) + abs($by - $cy) > $limit / 2} {
      lappend moves [list $inst $cx $cy]
    }
  }
  foreach move $moves {
    lassign $move inst cx cy
    place_near $inst [expr {$cx / $dbu}] [expr {$cy / $dbu}]
    incr displaced
  }
}
puts "displaced tree buffers moved to their loads: $displaced"

# SRAM clock pins
# Each pin gets a buffer of its own on the net that feeds the leaf buffer of
# its nearest output register, so it is clocked no later than that register.
proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set index 0
foreach entry $::held_sram_pins {
  lassign $entry sram_name pin flops
  set sram [$block findInst $sram_name]
  set clock_pin [$sram findITerm $pin]

  # registers of this port's read data, else any register of its clock
  set port [string index $pin 0]
  set anchors {}
  foreach iterm [$sram getITerms] {
    if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] getName] in $flops} {
        lappend anchors [$load getInst]
      }
    }
  }
  if {![llength $anchors]} {
    set anchors [lmap name $flops {$block findInst $name}]
  }
  set nearest ""
  foreach flop $anchors {
    set gap [distance [$flop findITerm CLK] $clock_pin]
    if {$nearest eq "" || $gap < $best} {
      set nearest $flop
      set best $gap
    }
  }

  set leaf [[$nearest findITerm CLK] getNet]
  set leaf_buffer [[lindex [lsearch -all -inline -not [lmap iterm [$leaf getITerms] \
    {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}] 0] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  if {[llength [input_loads $feed]] < 8} {
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set net [new_buffer [$leaf_buffer getMaster] sram_clock_$index [expr {$pin_x / double($dbu)}] \
      [expr {$pin_y / double($dbu) - 10}] $feed]
    $net setSigType CLOCK
    $clock_pin connect $net
    puts "$sram_name/$pin: own buffer on [$feed getName], beside [$nearest getName]"
  } else {
    $clock_pin connect $leaf
    puts "$sram_name/$pin: on leaf [$leaf getName] of [$nearest getName]"
  }
  incr index
}

# registers behind the clock gates
# (of the gates given, or of every gate)
proc gated_registers {{gates {}}} {
  set block [ord::get_db_block]
  set found {}
  if {![llength $gates]} {
    foreach inst [$block getInsts] {
      if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
  }
  set queue [lmap gate $gates {[$gate findITerm GCLK] getNet}]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } else {
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}
set gated [gated_registers]

# clock gates beside their trees
# The tree builder puts the root buffer of a gate's tree at the middle of
# its registers, and the gate, a size-1 cell, drove the wire to it: on the
# tree of top-route-18 an event FIFO gate drove 188 fF to a root 690 um away,
# 1.16 ns of slew and 1.47 ns through the gate and the root. With
# GATE_ROOT_REACH above 0, a gate whose nearest load lies farther than that
# (um) moves beside that load, and the buffer-driven wire into the gate's
# clock pin takes the distance instead.
set gates_moved 0
if {$::env(GATE_ROOT_REACH) > 0} {
  set reach [expr {$::env(GATE_ROOT_REACH) * $dbu}]
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} continue
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    set nearest ""
    foreach iterm [input_loads [[$gate findITerm GCLK] getNet]] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [$iterm getInst]]
      }
    }
    if {$nearest eq "" || [lindex $nearest 0] <= $reach} continue
    lassign [[lindex $nearest 1] getLocation] x y
    set held [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $gate setPlacementStatus PLACED
    $gate setLocation $x [expr {$y + [[$gate getMaster] getHeight]}]
    $gate setDoNotTouch $held
    incr gates_moved
    puts [format "clock gate %s: moved %.0f um to its tree" [$gate getName] [expr {[lindex $nearest 0] / double($dbu)}]]
  }
}
puts "clock gates moved beside their trees: $gates_moved"

# local leaves
# The gated entries of the statistics event FIFO lie where their logic pulls
# them, and the tree builder left some of their leaf nets 700 um long, with
# 0.6 ns of slew at the flops. The gated registers of a leaf net that
# spreads over more than 150 um with its driver are split by position under
# leaf buffers of their own. The tree builder's dummy loads stay where they
# are. A leaf net of ungated registers is split the same way where it
# spreads over more than CLOCK_LEAF_SPAN um (0 leaves them): three hclk
# leaves reach the bridge's registers across 548 to 901 um, and on
# top-route-21 one of them routed round the moved C1 registers and gave
# five bridge clock pins 270 ps of slew at typ. The clock generator's
# registers keep their place, as below.
source [file join [file dirname $::env(POST_CTS_TCL)] .. common position_groups.tcl]

set gated_limit [expr {150 * $dbu}]
set ungated_limit [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [input_loads $net]
  if {[llength $loads] < 2} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set placed {}
  set kinds {}
  foreach iterm $loads {
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    set name [[$iterm getInst] getName]
    if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] ||
        [string match u_clkgen.* $name]} {
      set placed {}
      break
    }
    dict set kinds [dict exists $gated $name] 1
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm $x $y]
  }
  if {![llength $placed] || [dict size $kinds] != 1} continue
  if {[dict exists $kinds 1]} {
    set limit $gated_limit
  } elseif {$ungated_limit > 0} {
    set limit $ungated_limit
  } else {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  if {[span [concat $placed [list [list $driver $driver_x $driver_y]]]] <= $limit} continue
  set index 0
  foreach group [local_groups $placed [expr {60 * $dbu}]] {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    set leaf [new_buffer [[$driver getInst] getMaster] [[$driver getInst] getName]_local$index \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net 1]
    $leaf setSigType CLOCK
    foreach entry $group {
      move_load [lindex $entry 0] $leaf
    }
    incr index
  }
  incr split_leaves
}
puts "leaf nets split by position: $split_leaves"

# registers on inner nets
# The tree builder hangs a register now and then on a net of its upper
# levels, among the tree buffers that the net drives, and such a net can
# cross the strip: on top-route-10 one clk_stat net ran 1.3 mm from its
# buffer to u_stat.read_event[42], with 279 ps of slew at its clock pin.
# Where a net drives tree buffers and registers and spreads over more than
# CLOCK_INNER_SPAN um, its registers get leaf buffers of their own beside
# them, grouped by position as above. The clock generator's registers (the
# dividers on the first stage) keep their place: behind a buffer of their
# own, clk_port and clk_stat left 0.12 ns after clk_core, and hold into
# the statistics registers missed by 1.9 ns (top-route-13). 0 leaves them.
set inner 0
if {$::env(CLOCK_INNER_SPAN) > 0} {
  set inner_limit [expr {$::env(CLOCK_INNER_SPAN) * $dbu}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set buffers 0
    set placed {}
    set all {}
    foreach iterm [input_loads $net] {
      set master [[[$iterm getInst] getMaster] getName]
      lassign [$iterm getAvgXY] found x y
      lappend all [list $iterm $x $y]
      if {[string match sg13g2_buf_* $master]} {
        incr buffers
      } elseif {[string match sg13g2_*df* $master] &&
                ![string match u_clkgen.* [[$iterm getInst] getName]]} {
        lappend placed [list $iterm $x $y]
      }
    }
    if {!$buffers || ![llength $placed]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[span [concat $all [list [list $driver $driver_x $driver_y]]]] <= $inner_limit} continue
    set index 0
    foreach group [local_groups $placed [expr {60 * $dbu}]] {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      set leaf [new_buffer [[$driver getInst] getMaster] [[$driver getInst] getName]_inner$index \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net 1]
      $leaf setSigType CLOCK
      foreach entry $group {
        move_load [lindex $entry 0] $leaf
      }
      incr index
      incr inner
    }
  }
}
puts "leaf buffers for registers on inner nets: $inner"

# long tree nets
# The tree builder leaves some of its own nets far longer than its buffer
# distance: on top-route-22's tree 65 nets reach a load more than 400 um
# from their driver, up to 1.3 mm. After routing, clk_stat's clkbuf_5_0_0,
# whose leaf buffers lie 0.5 to 1.3 mm away down the west margin, gave
# 1.3 ns to the next stage (0.77 pF), and its registers were the latest of
# clk_stat (3.9 ns against the insertion budget of 3.0, top-eco-12). Where
# CLOCK_NET_REACH is above 0, the loads of a tree builder's net that lie
# farther than that (um) from its driver are grouped by position (150 um),
# and each group is reached through a chain of repeaters of the driver's
# type, one per reach of the way, the last at the group's centre. The own
# trunks and roots (clock_trunks.tcl) are left as built, and so are the
# nets that CLOCK_NET_REACH_SKIP names (patterns).
# Such a chain from the far group's own driver adds its stages to the
# group's level: on the release run at 1ee6566 the export output registers
# and the event read registers hung on two-stage chains from clk_stat's
# level-4 buffers at x 1650, 650 to 850 um away, and arrived 0.3 ns after
# the rest of clk_stat (3.26 ns at slow, against 3.0), while level-3
# buffers of the same tree stood 100 to 250 um from them; the gated event
# FIFO entries of clk_core hung on such chains too. With
# CLOCK_NET_REACH_SOURCE = 1 each group's chain starts instead at the
# buffer of the same tree (through buffers, not past a clock gate) that
# brings the group closest to its driver's own arrival: that buffer's
# estimated arrival plus one stage delay for each repeater, a stage being
# the delay from the driver's parent to the driver, with at least one
# repeater and one for each reach of the way, or one more, and room on that
# buffer's net under the fanout limit of 8. The driver itself stays a
# candidate. Chains of up to three more repeaters than the way needs were
# allowed on the first tree with this step (top-clock6-1): four buf_16 in
# 280 um gave far less than four stage delays, and the export registers
# behind them became the earliest of clk_stat.
proc tree_buffers {inst} {
  set top $inst
  while 1 {
    set input [$top findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set up [net_driver [$input getNet]]
    if {$up eq "NULL" || ![string match clkbuf_* [[$up getInst] getName]] ||
        ![string match sg13g2_buf_* [[[$up getInst] getMaster] getName]]} break
    set top [$up getInst]
  }
  set found {}
  set queue [list $top]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $current
    set net [[$current findITerm X] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [input_loads $net] {
      set load [$iterm getInst]
      if {[string match clkbuf_* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend queue $load
      }
    }
  }
  return $found
}

proc output_arrival {inst} {
  set value [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [$inst getName]/X"
  }
  return $value
}

set reached 0
set repeaters 0
set resourced 0
if {$::env(CLOCK_NET_REACH) > 0} {
  set reach [expr {$::env(CLOCK_NET_REACH) * $dbu}]
  set long_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] ||
        ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set skipped 0
    foreach pattern $::env(CLOCK_NET_REACH_SKIP) {
      if {[string match $pattern [$net getName]]} { set skipped 1 }
    }
    if {$skipped} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [input_loads $net] {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    if {[llength $far]} {
      lappend long_nets [list $net $driver $driver_x $driver_y $far]
    }
  }
  if {$::env(CLOCK_NET_REACH_SOURCE) == 1 && [llength $long_nets]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  foreach entry $long_nets {
    lassign $entry net driver driver_x driver_y far
    set master [[$driver getInst] getMaster]
    set name [[$driver getInst] getName]
    set candidates [list [$driver getInst]]
    if {$::env(CLOCK_NET_REACH_SOURCE) == 1} {
      set own [output_arrival [$driver getInst]]
      set stage_delay 0.2
      set input [[$driver getInst] findITerm A]
      set parent [expr {[$input getNet] eq "NULL" ? "NULL" : [net_driver [$input getNet]]}]
      if {$parent ne "NULL" && [string match sg13g2_buf_* [[[$parent getInst] getMaster] getName]]} {
        set stage_delay [expr {min(0.4, max(0.1, $own - [output_arrival [$parent getInst]]))}]
      }
      set candidates [tree_buffers [$driver getInst]]
    }
    set index 0
    foreach group [local_groups $far [expr {150 * $dbu}]] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
      set source [$driver getInst]
      set source_x $driver_x
      set source_y $driver_y
      set stages [expr {int(ceil((abs($x - $driver_x) + abs($y - $driver_y)) / double($reach)))}]
      if {$::env(CLOCK_NET_REACH_SOURCE) == 1} {
        set best ""
        foreach candidate $candidates {
          set out [[$candidate findITerm X] getNet]
          if {$out eq "NULL"} continue
          if {$candidate ne [$driver getInst] && [llength [input_loads $out]] >= 8} continue
          lassign [[$candidate findITerm X] getAvgXY] found cx cy
          set fewest [expr {max(1, int(ceil((abs($x - $cx) + abs($y - $cy)) / double($reach))))}]
          set arrival [output_arrival $candidate]
          for {set count $fewest} {$count <= $fewest + 1} {incr count} {
            set cost [expr {abs($arrival + $count * $stage_delay - $own)}]
            if {$best eq "" || $cost < [lindex $best 0] - 1e-6} {
              set best [list $cost $candidate $count $cx $cy $arrival]
            }
          }
        }
        lassign $best cost source stages source_x source_y arrival
        if {$source ne [$driver getInst]} { incr resourced }
        puts [format "far group of %s (%d loads at %.0f %.0f): from %s at %.3f ns through %d repeaters, %.3f ns off its driver's %.3f" \
          $name [llength $group] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$source getName] \
          $arrival $stages $cost $own]
      }
      set input [[$source findITerm X] getNet]
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set at_x [expr {$source_x + ($x - $source_x) * $stage / $stages}]
        set at_y [expr {$source_y + ($y - $source_y) * $stage / $stages}]
        set input [new_buffer $master ${name}_reach${index}_$stage \
          [expr {$at_x / double($dbu)}] [expr {$at_y / double($dbu)}] $input 1]
        $input setSigType CLOCK
        incr repeaters
      }
      foreach load $group {
        move_load [lindex $load 0] $input
      }
      incr index
    }
    incr reached
  }
}
puts "long tree nets given repeaters: $reached, $repeaters repeaters, $resourced groups fed from another buffer of their tree"

# fanout of the tree
# The tree builder can leave more than the kit's 8 loads on a tree buffer
# (16 on the hclk root). Such loads are split by position under new
# buffers of the driver's type, which adds one stage to every branch below.
# Where CLOCK_FANOUT_SIBLINGS is above 0, the loads over 8 first move to
# the nearest buffer on the same parent net (a sibling, at the same level)
# that has room, if it stands within that many um of the load; only what
# is left is split. Three clk_stat leaves with 9 registers each were split
# so on top-clock6-1, and their statistics record registers beside the
# west SRAMs were the latest of clk_stat, one stage after the rest.
set split 0
set shared 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] eq $::first_stage} continue
  set loads [input_loads $net]
  if {[llength $loads] <= 8} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set parent_net [[$driver findITerm A] getNet]
  if {$::env(CLOCK_FANOUT_SIBLINGS) > 0 && $parent_net ne "NULL"} {
    set siblings {}
    foreach iterm [input_loads $parent_net] {
      set sibling [$iterm getInst]
      if {$sibling eq $driver || ![string match sg13g2_buf_* [[$sibling getMaster] getName]]} continue
      if {[[$sibling findITerm X] getNet] eq "NULL"} continue
      lappend siblings $sibling
    }
    while {[llength $loads] > 8} {
      set best ""
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        foreach sibling $siblings {
          set out [[$sibling findITerm X] getNet]
          if {[llength [input_loads $out]] >= 8} continue
          lassign [[$sibling findITerm X] getAvgXY] found sx sy
          set distance [expr {abs($x - $sx) + abs($y - $sy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $iterm $out]
          }
        }
      }
      if {$best eq "" || [lindex $best 0] > $::env(CLOCK_FANOUT_SIBLINGS) * $dbu} break
      move_load [lindex $best 1] [lindex $best 2]
      incr shared
      set loads [input_loads $net]
    }
    if {[llength $loads] <= 8} continue
  }
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm $x $y]
  }
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set placed [lsort -integer -index 1 $placed]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    set branch [new_buffer [$driver getMaster] [$driver getName]_split$group \
      [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}] $net 1]
    $branch setSigType CLOCK
    foreach member $members {
      move_load [lindex $member 0] $branch
    }
  }
  incr split
}
puts "clock nets split for fanout: $split, loads moved to a sibling: $shared"

# arrivals as built
source [file join [file dirname $::env(POST_CTS_TCL)] clock_report.tcl]
set clock_file $::env(REPORTS_DIR)/4_clock_latency.rpt
close [open $clock_file w]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::clock_report $clock_file "as built"


# late leaves
# A leaf buffer of the clk_core tree whose registers arrive more than 0.2 ns
# after the mean of the clock moves up to the net that feeds its parent,
# where that net has room under the fanout limit. The subtrees behind clock
# gates are left as built. On clk_stat the same step made the latest flops
# later, since the nets that it loads run across the strip.
proc leaf_groups {clock} {
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match u_clkgen.* [get_full_name [$pin instance]]]} continue
    if {$clock ni [lmap c [get_property $pin clocks] {get_full_name $c}]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend leaves [[$iterm getNet] getName] $pin
  }
  return $leaves
}

set advanced 0
foreach clock {clk_core} {
  set leaves [leaf_groups $clock]
  set means {}
  set all {}
  dict for {name pins} $leaves {
    set values [dict get [::clock_arrivals $pins] slow]
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend all {*}$values
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  dict for {name leaf_mean} $means {
    if {$leaf_mean < $mean + 0.2} continue
    set leaf [net_driver [$block findNet $name]]
    if {$leaf eq "NULL" || ![string match clkbuf_* [[$leaf getInst] getName]]} continue
    if {[string match *gated_clk* [[$leaf getInst] getName]]} continue
    set input [[$leaf getInst] findITerm A]
    set parent_net [$input getNet]
    set parent [net_driver $parent_net]
    if {$parent eq "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]} continue
    if {[llength [input_loads $parent_net]] < 2} continue
    set feed [[[$parent getInst] findITerm A] getNet]
    if {[llength [input_loads $feed]] >= 8} continue
    move_load $input $feed
    incr advanced
  }
}
estimate_parasitics -placement
puts "late leaves moved up: $advanced"
::clock_report $clock_file "late leaves moved up"


# latency matching
# Handoff bits are clocked through the trunk and the partition's own tree,
# whose latency the partition's view gives. The clk_core and clk_stat trees,
# or the trunk if it is the earlier, are delayed below their roots by chains
# of buffers to meet at the slow corner, as far as the top's insertion limit
# allows.
proc slow_mean {pins} {
  set values [dict get [::clock_arrivals $pins] slow]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc slow_max {pins} {
  return [tcl::mathfunc::max {*}[dict get [::clock_arrivals $pins] slow]]
}

proc clock_pins {clock pattern} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set instance [$pin instance]
    if {![string match sg13g2_* [get_name [$instance liberty_cell]]]} continue
    if {![string match $pattern [get_full_name $instance]]} continue
    if {[string match u_clkgen.* [get_full_name $instance]]} continue
    if {$clock ni [lmap c [get_property $pin clocks] {get_full_name $c}]} continue
    lappend pins $pin
  }
  return $pins
}

# Buffers go in between the net and the given loads while the measured pins
# are more than half a stage short of the target. After the first two
# stages the rest of the chain goes in at once, at the measured stage delay,
# and is then completed one stage at a time.
proc delay_loads {net_name loads pins target location prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  set net [$block findNet $net_name]
  set stage_delay 0.06
  lassign $location x y
  set stage 0
  while {$stage < 40} {
    set before [slow_mean $pins]
    if {$target - $before < $stage_delay / 2} break
    set count [expr {$stage == 2 ? max(1, min(38, int(($target - $before) / $stage_delay) - 1)) : 1}]
    for {set step 0} {$step < $count} {incr step} {
      set net [new_buffer $master ${prefix}_delay$stage $x [expr {$y - 3.78 * ($stage % 4)}] $net]
      $net setSigType CLOCK
      foreach iterm $loads {
        move_load $iterm $net
      }
      incr stage
    }
    estimate_parasitics -placement
    if {$stage > 1} {
      set stage_delay [expr {max(0.02, ([slow_mean $pins] - $before) / $count)}]
    }
  }
  puts [format "%s: %d delay stages, %.3f ns for a target of %.3f ns" $net_name $stage [slow_mean $pins] $target]
  return $net
}

proc pin_mean {name} {
  return [slow_mean [list [get_pins $name]]]
}

# every load of a root but the cells that stay on it
# The tree builder gives the clock gates a small tree of their own below the
# root. On clk_core that tree is left out here and hung on the chain by the
# arrival of its own registers, since the gated subtrees of the statistics
# event FIFO are the longest branches of the clock. On clk_stat the gated
# export slots are among the earliest and are delayed with the rest.
proc feeds_only_gates {iterm} {
  set inst [$iterm getInst]
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    return 1
  }
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || ![llength [input_loads $net]]} {
    return 0
  }
  foreach load [input_loads $net] {
    if {![feeds_only_gates $load]} {
      return 0
    }
  }
  return 1
}

proc root_loads {net_name keep {gates_stay 0}} {
  set loads {}
  foreach iterm [input_loads [[ord::get_db_block] findNet $net_name]] {
    if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] in $keep} continue
    if {$gates_stay && [feeds_only_gates $iterm]} continue
    lappend loads $iterm
  }
  return $loads
}

proc cell_location {name {below 7.56}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - $below}]]
}

proc view_latency {pin} {
  return [::link_tree_latency $pin]
}
set limit [expr {$::env(CLOCK_INSERTION_LIMIT) - $::env(CLOCK_INSERTION_MARGIN)}]
set core_pins [clock_pins clk_core *]
set bank_pins [clock_pins clk_core u_arb.*]
set stat_pins [clock_pins clk_stat *]
set partition_pins [lmap link {0 1 2 3} {get_pins u_link$link/clk_port}]
set rx_pins [lmap link {0 1 2 3} {get_pins u_link$link/rx_wclk}]
set port_latency [view_latency clk_port]
set core [slow_mean $bank_pins]
set free_pins {}
set gated_pins {}
foreach pin $core_pins {
  if {[dict exists $gated [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    lappend gated_pins $pin
  } else {
    lappend free_pins $pin
  }
}

# The registers beside and below the partitions hang on chains of their own
# and keep their arrival. The rest of the tree is delayed as far as its
# latest register allows.
set strip_bottom [[[$block findInst u_link0] getBBox] yMax]
set main_pins {}
set branch_pins {}
foreach pin $free_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {$y < $strip_bottom} {
    lappend branch_pins $pin
  } else {
    lappend main_pins $pin
  }
}
set core_spread [expr {[slow_max $main_pins] - [slow_mean $bank_pins]}]
if {[llength $branch_pins]} {
  puts [format "registers on the branches beside and below the partitions: %d, %.3f to %.3f ns" \
    [llength $branch_pins] [tcl::mathfunc::min {*}[dict get [::clock_arrivals $branch_pins] slow]] [slow_max $branch_pins]]
}
if {[llength $gated_pins]} {
  puts [format "registers behind clock gates: %d, latest %.3f ns" [llength $gated_pins] [slow_max $gated_pins]]
}
# clk_stat is delayed to the same target on average, so its latest register
# bounds the target as clk_core's does, with a margin of its own: bounded by
# clk_core alone, the target rose by 0.104 ns once the far groups were fed
# from nearer buffers (long tree nets, above), and clk_stat's latest
# registers came to 3.033 ns at slow, estimated, against 3.0 (top-clock6-1).
set stat [slow_mean $stat_pins]
set stat_spread [expr {[slow_max $stat_pins] - $stat}]
set partition [expr {[slow_mean $partition_pins] + $port_latency}]
set stat_limit [expr {$::env(CLOCK_INSERTION_LIMIT) - $::env(CLOCK_STAT_INSERTION_MARGIN)}]
set target [expr {min(max($core, $stat, $partition), $limit - $core_spread, $stat_limit - $stat_spread)}]
puts [format "slow corner: capture banks %.3f, clk_stat %.3f, partition flops %.3f, target %.3f ns (clk_core latest %.3f, clk_stat latest %.3f after the mean)" \
  $core $stat $partition $target $core_spread $stat_spread]

set keep [lmap entry [concat $::early_pins $::shift_pins] {lrange $entry 0 1}]
set branch_heads [list [list clk_core_branch A]]
delay_loads $::first_stage [root_loads $::first_stage [concat $keep $branch_heads] 1] $bank_pins $target \
  [cell_location clk_core_stage] clk_core

# The gates' own tree then moves down the chain to the stage at which the
# gated registers meet the capture banks on average.
if {[llength $gated_pins]} {
  set lag [expr {[slow_mean $bank_pins] - [slow_mean $gated_pins]}]
  set start [pin_mean clk_core_stage/X]
  set tap ""
  for {set stage 0} {[$block findInst clk_core_delay$stage] ne "NULL"} {incr stage} {
    set offset [expr {[pin_mean clk_core_delay$stage/X] - $start}]
    if {$offset > $lag} break
    set tap clk_core_delay${stage}_net
  }
  if {$tap ne ""} {
    foreach iterm [input_loads $first_stage] {
      if {[feeds_only_gates $iterm]} {
        move_load $iterm [$block findNet $tap]
      }
    }
    estimate_parasitics -placement
  }
  puts [format "gated registers %.3f ns behind the capture banks, gate tree on %s, now %.3f to %.3f ns" \
    $lag [expr {$tap eq "" ? "the first stage" : $tap}] [tcl::mathfunc::min {*}[dict get [::clock_arrivals $gated_pins] slow]] \
    [slow_max $gated_pins]]
}
# The branches beside and below the partitions come after the main tree,
# where CLOCK_BRANCH_MATCHED is 1: their registers then meet the capture
# banks' target on average instead of keeping the arrival of their own
# chains (1.89 to 2.31 ns at slow on top-route-27's tree, where the target
# was 2.09 ns and the home vector's free_any, below partition 0, was the
# earliest register of clk_core bar the dividers).
if {$::env(CLOCK_BRANCH_MATCHED) == 1 && $branch_buffer ne "NULL"} {
  # the clock pins behind the branch buffer, through its buffers
  set below {}
  set queue [list [[$branch_buffer findITerm X] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } else {
        dict set below [$inst getName] 1
      }
    }
  }
  set behind [lmap pin $core_pins {expr {[dict exists $below [[[sta::sta_to_db_pin $pin] getInst] getName]] ? $pin : [continue]}}]
  if {[llength $behind]} {
    delay_loads $::first_stage [list [$branch_buffer findITerm A]] $behind $target \
      [cell_location clk_core_stage 15.12] clk_core_branch
  }
}
# On clk_stat the gated export slots were 0.5 ns ahead of the ungated
# registers (2.26 against 2.76 ns on average at slow on top-route-27's tree,
# and 0.757 ns of skew after routing, top-eco-24). Where STAT_GATES_MATCHED
# is 1, the ungated registers and the gates' trees are delayed apart, each
# to the target on average.
if {$::env(STAT_GATES_MATCHED) == 1} {
  set stat_gated {}
  set stat_free {}
  foreach pin $stat_pins {
    if {[dict exists $gated [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend stat_gated $pin
    } else {
      lappend stat_free $pin
    }
  }
  delay_loads clk_stat_root_net [root_loads clk_stat_root_net $keep 1] $stat_free $target \
    [cell_location clk_stat_root] clk_stat
  set gate_loads {}
  foreach iterm [input_loads [$block findNet clk_stat_root_net]] {
    if {[feeds_only_gates $iterm]} { lappend gate_loads $iterm }
  }
  if {[llength $gate_loads] && [llength $stat_gated]} {
    lassign [cell_location clk_stat_root] x y
    delay_loads clk_stat_root_net $gate_loads $stat_gated $target [list [expr {$x + 20.0}] $y] clk_stat_gates
  }
} else {
  delay_loads clk_stat_root_net [root_loads clk_stat_root_net $keep] $stat_pins $target \
    [cell_location clk_stat_root] clk_stat
}
delay_loads port_trunk_root_net [root_loads port_trunk_root_net {}] $partition_pins \
  [expr {$target - $port_latency}] [cell_location port_trunk_root] port_trunk
estimate_parasitics -placement

# trunk leaves
# The reset synchronizers of clk_port and rx_wclk are delayed from the tap of
# partition 1 to the mean latency of the partition's tree (midway between
# its view's earliest and latest tree paths). There they stay within the
# skew limit of the partition's flops. (Until the view reader was mended,
# its 'min' also gave the mean, so every layout of record, release 1.0
# among them, was built so; the call now asks for the mean by name.)
set leaf_nets [lsort -unique [lmap entry $::leaf_pins {lindex $entry 2}]]
foreach net_name $leaf_nets {
  set sinks {}
  set pins {}
  foreach entry $::leaf_pins {
    lassign $entry inst_name pin tap_net
    if {$tap_net ne $net_name} continue
    lappend sinks [[$block findInst $inst_name] findITerm $pin]
    lappend pins [get_pins $inst_name/$pin]
  }
  set clock [expr {[string match port_* $net_name] ? "clk_port" : "rx_wclk"}]
  set goal [expr {[slow_mean [list [get_pins u_link1/$clock]]] + [::link_tree_latency $clock mean]}]
  lassign [[lindex $sinks 0] getAvgXY] found x y
  delay_loads $net_name $sinks $pins $goal [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    [string map {_tap1_net ""} $net_name]_leaf
}

# shift mode balance
# In the shift mode the rx_wclk and hclk trees hang on clk_core through
# their bypass cells. Each bypass input is delayed from the first stage so
# that the hclk flops meet the capture banks and the partitions' rx_wclk
# pins meet their clk_port pins, as the partition's own shift constraints
# assume. Both are measured in the functional mode, from the arrivals at
# the mux inputs and outputs.

set bank_mean [slow_mean $bank_pins]
set hclk_tree [expr {[slow_mean [clock_pins hclk *]] - [pin_mean u_clkgen.u_hclk_mux.u_mux/A0]}]
set rx_trunk [expr {[slow_mean $rx_pins] - [pin_mean u_clkgen.u_rx_mux.u_mux/A0]}]
set port_trunk [slow_mean $partition_pins]
foreach entry $::shift_pins {
  lassign $entry inst_name pin net_name mux
  set sink [[$block findInst $inst_name] findITerm $pin]
  set bypass [expr {[pin_mean $inst_name/X] - [pin_mean $inst_name/$pin]}]
  if {$mux eq "u_hclk_mux"} {
    set goal [expr {$bank_mean - $hclk_tree - $bypass}]
  } else {
    set goal [expr {$port_trunk - $rx_trunk - $bypass}]
  }
  delay_loads $::first_stage [list $sink] [list [get_pins $inst_name/$pin]] $goal [cell_location $inst_name 3.78] \
    [string map {u_ "" _mux _bypass} $mux]
}
estimate_parasitics -placement
# early gates
# The clock gates share one small tree below the root, and the tree
# builder's dummy loads on it (inverters) keep it on the chain above, so
# that the event FIFO's gated entries, the deepest branches of clk_core,
# came after all seven delay stages: 3.447 ns at their latest on
# top-route-22's tree, 3.51 ns routed (top-eco-12), against the insertion
# budget of 3.0. The gates that EARLY_GATES names (patterns) are taken off
# that tree onto a leaf buffer of their own at their centre, fed from the
# latest stage of the chain at which their registers stay within the
# budget less its margin. Leaf buffers left without loads go.
proc gate_pins {gates gated_pins} {
  set names [gated_registers $gates]
  set pins {}
  foreach pin $gated_pins {
    if {[dict exists $names [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc drop_unloaded {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && ![llength [input_loads $net]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} return
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set early_gates {}
foreach pattern $::env(EARLY_GATES) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] &&
        [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lappend early_gates $inst
    }
  }
}
if {[llength $early_gates]} {
  set early_pins [gate_pins $early_gates $gated_pins]
  set before [slow_max $early_pins]
  set old_nets [lsort -unique [lmap gate $early_gates {[[$gate findITerm CLK] getNet] getName}]]
  set x 0
  set y 0
  foreach gate $early_gates {
    lassign [$gate getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set x [expr {$x / double([llength $early_gates]) / $dbu}]
  set y [expr {$y / double([llength $early_gates]) / $dbu - 3.78}]
  set last 0
  while {[$block findInst clk_core_delay[expr {$last + 1}]] ne "NULL"} {
    incr last
  }
  set leaf_net [new_buffer [[$block findInst clk_core_delay0] getMaster] early_gates_leaf $x $y \
    [$block findNet clk_core_delay${last}_net]]
  $leaf_net setSigType CLOCK
  foreach gate $early_gates {
    move_load [$gate findITerm CLK] $leaf_net
  }
  foreach name $old_nets {
    drop_unloaded [$block findNet $name]
  }
  set leaf_input [[$block findInst early_gates_leaf] findITerm A]
  for {set stage $last} {$stage >= 0} {incr stage -1} {
    move_load $leaf_input [$block findNet clk_core_delay${stage}_net]
    estimate_parasitics -placement
    if {[slow_max $early_pins] <= $limit} break
  }
  puts [format "early gates: %d gates, %d registers, latest %.3f ns before, %.3f ns on clk_core_delay%d" \
    [llength $early_gates] [llength $early_pins] $before [slow_max $early_pins] [expr {max($stage, 0)}]]
}

::clock_report $clock_file "matched"

# reset distribution
# Each synchronized reset reaches its registers through a tree of buffers
# built here by position, in place of the flow's fanout buffers: groups of
# at most 8 loads, each under a buffer at its centre, up to one sg13g2_buf_16
# beside the driver. Left to the fanout repair, the core reset ran through
# chains of sg13g2_buf_1 and missed recovery at the slow corner.
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}


proc group_loads {placed} {
  if {[llength $placed] <= 8} {
    return [list $placed]
  }
  set xs [lmap entry $placed {lindex $entry 1}]
  set ys [lmap entry $placed {lindex $entry 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $placed]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_loads [lrange $sorted 0 [expr {$half - 1}]]] [group_loads [lrange $sorted $half end]]]
}

proc build_reset_tree {root_net loads name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
  set upper_master [[ord::get_db] findMaster sg13g2_buf_8]
  set level 0
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm $x $y]
  }
  set buffers 0
  while {[llength $placed] > 8} {
    set next {}
    set index 0
    foreach group [group_loads $placed] {
      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set master [expr {$level == 0 ? $leaf_master : $upper_master}]
      set net [new_buffer $master ${name}_${level}_$index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $root_net]
      foreach member $group {
        move_load [lindex $member 0] $net
      }
      lappend next [list [[$block findInst ${name}_${level}_$index] findITerm A] $x $y]
      incr index
      incr buffers
    }
    set placed $next
    incr level
  }
  set driver [net_driver $root_net]
  lassign [$driver getAvgXY] found x y
  set net [new_buffer [[ord::get_db] findMaster sg13g2_buf_16] ${name}_root [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $root_net]
  foreach member $placed {
    move_load [lindex $member 0] $net
  }
  return [list [expr {$buffers + 1}] [expr {$level + 1}]]
}

# The root of each reset is found from its synchronizer's last stage,
# through the test mode selection, as the net that reaches the most reset
# pins through buffers. The core reset is inverted after its selection gate,
# and the first net with a buffer load held only that inverter and one flop.
proc reset_fanout {net} {
  set count 0
  set queue [input_loads $net]
  while {[llength $queue]} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend queue {*}[input_loads $output] }
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B" || [[$inst getMaster] isBlock]} {
      incr count
    }
  }
  return $count
}

set reset_roots {}
foreach sync {u_core_reset u_port_reset u_stat_reset u_rx_reset u_hclk_reset} {
  set flop ""
  foreach inst [$block getInsts] {
    if {[string match u_clkgen.$sync.stage2* [$inst getName]]} { set flop $inst }
  }
  if {$flop eq ""} {
    error "no last stage of $sync"
  }
  set net [[$flop findITerm Q] getNet]
  set best $net
  set best_fanout [reset_fanout $net]
  for {set step 0} {$step < 4} {incr step} {
    set next ""
    set next_fanout -1
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[string match *df* [[$inst getMaster] getName]]} continue
      set output [lsearch -inline -all -not [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] {}]
      if {[llength $output] != 1 || [[lindex $output 0] getNet] eq "NULL"} continue
      set candidate [[lindex $output 0] getNet]
      set fanout [reset_fanout $candidate]
      if {$fanout > $next_fanout} {
        set next $candidate
        set next_fanout $fanout
      }
    }
    if {$next eq ""} break
    set net $next
    if {$next_fanout > $best_fanout} {
      set best $net
      set best_fanout $next_fanout
    }
  }
  dict set reset_roots $sync [$best getName]
}

dict for {sync net_name} $reset_roots {
  set root [$block findNet $net_name]
  set sinks {}
  set queue [input_loads $root]
  set removed 0
  while {[llength $queue]} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$iterm getInst]
    if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
      set output [[$inst findITerm X] getNet]
      lappend queue {*}[input_loads $output]
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    } else {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    move_load $iterm $root
  }
  lassign [build_reset_tree $root $sinks [string map {u_ "" _reset _rst} $sync]_tree] buffers levels
  puts "$sync: [llength $sinks] loads on $net_name, $removed buffers replaced by $buffers in $levels levels"
}
estimate_parasitics -placement

# port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree exists. The SDC is read only once after the
# tree, since a reference pin cannot be replaced.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# Hold is repaired here unless HOLD_FAST_SESSIONS is 1, where sessions of
# the fast corner alone do it after this stage (shift_hold.tcl says why).
set hold_here [expr {![info exists ::env(HOLD_FAST_SESSIONS)] || $::env(HOLD_FAST_SESSIONS) != 1}]
if {$hold_here} {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}

# Setup repair can string dozens of rebuffer cells on a side path and then
# fail on it, so chains of more than three go and setup is repaired again
# without new buffers.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set length 1
  set next $inst
  while {$length < 4} {
    set loads [lsearch -all -inline -not [[[$next findITerm X] getNet] getITerms] [$next findITerm X]]
    if {[llength $loads] != 1 || ![string match rebuffer* [[[lindex $loads 0] getInst] getName]]} break
    set next [[lindex $loads 0] getInst]
    incr length
  }
  if {$length >= 4} {
    set next $inst
    for {set step 0} {$step < 4} {incr step} {
      lappend chained [$next getName]
      set loads [lsearch -all -inline -not [[[$next findITerm X] getNet] getITerms] [$next findITerm X]]
      set next [[lindex $loads 0] getInst]
    }
  }
}
set chained [lsort -unique $chained]
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
  if {$hold_here} {
    repair_timing_helper -hold
  }
}
# early leaves
# The matching above moves whole trees; below their roots the leaves still
# spread. On the release 1.0 top, routed, the top's clk_core registers
# arrived from 1.50 to 2.69 ns at slow and clk_stat's from 2.12 to 2.88 ns
# (the export slots the earliest), and the capture banks and configuration
# registers, which exchange data with the partitions' flops at 2.83 to
# 3.09 ns, at about 2.1 ns: the clock report's skews of 1.182, 0.759 and
# 0.962 ns. Where EARLY_LEAF_WINDOW is above 0, each top register of
# clk_core and clk_stat gets a floor: the latest arrival of its own clock
# less the window, raised to the latest arrival of the partitions' flops (or
# of the other clock's registers) less the window where it exchanges data
# with them, but never above the insertion limit less its margin. The
# partitions' latest flop is taken as their clock pin's arrival, plus the
# latest tree path of their view, plus EARLY_LEAF_LINK_ALLOWANCE: on the
# first tree built with this step (top-clock4-1, runs/top-clock.rst) the
# clock report's flat timing put the latest partition flop 0.27 ns after
# the pin and view (3.351 against 3.083 ns at slow, estimated). After the
# tree's repair, a leaf net whose registers arrive under their floor gets a
# chain between it and those registers, delay cells and then a buffer that
# drives them, for as much of the shortfall as the setup slack of the paths
# that those registers launch allows less EARLY_LEAF_SLACK_MARGIN, and no
# further than its clock's latest register; then the repair runs again.
# Only registers move later. The clock generator's registers, the SRAMs and
# the partitions keep their arrival.
proc top_clock_pins {clock} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set instance [$pin instance]
    set cell [get_name [$instance liberty_cell]]
    if {![string match sg13g2_* $cell] && ![string match RM_IHPSG13_* $cell]} continue
    if {[string match u_clkgen.* [get_full_name $instance]]} continue
    if {$clock ni [lmap c [get_property $pin clocks] {get_full_name $c}]} continue
    lappend pins $pin
  }
  return $pins
}

proc slow_arrival {pin} {
  return [lindex [dict get [::clock_arrivals [list $pin]] slow] 0]
}

# The registers on the other side of a pin's logic cone, found on the
# database (the timer's fan-in search stopped with a crash inside this
# step). Forward from an output, a register counts at its data inputs, not
# at its scan, enable or reset pins; backward from an input, at its outputs.
# SRAMs and partitions count as registers; clock and supply nets end the
# search.
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  if {[string match sg13g2_slgcp* [$master getName]]} { return 0 }
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

proc cone_registers {iterm direction} {
  set found [dict create]
  set seen [dict create]
  set queue [list [$iterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      if {$direction eq "forward" && ![$other isInputSignal]} continue
      if {$direction eq "backward" && ![$other isOutputSignal]} continue
      set inst [$other getInst]
      if {[is_register $inst]} {
        if {$direction eq "forward" && [[$other getMTerm] getName] in {SCD SCE RESET_B SET_B CLK}} continue
        dict set found [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        if {$direction eq "forward" && [$next isOutputSignal]} { lappend queue [$next getNet] }
        if {$direction eq "backward" && [$next isInputSignal]} { lappend queue [$next getNet] }
      }
    }
  }
  return [dict keys $found]
}

# the worst setup slack at the outputs of the registers of the clock pins
proc launch_slack {pins} {
  set worst ""
  foreach pin $pins {
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {![string is double -strict $slack]} continue
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  if {$worst eq ""} {
    error "early leaves: no setup slack at the outputs of [get_full_name [[lindex $pins 0] instance]]"
  }
  return $worst
}

if {$::env(EARLY_LEAF_WINDOW) > 0} {
  set window $::env(EARLY_LEAF_WINDOW)
  set own_window [expr {max($window, $::env(EARLY_LEAF_OWN_WINDOW))}]
  set delay_master [[ord::get_db] findMaster $::env(EARLY_LEAF_DELAY_CELL)]
  set drive_master [[ord::get_db] findMaster $::env(EARLY_LEAF_DRIVER)]
  sta::worst_slack_cmd max
  set arrival [dict create]
  set clock_of [dict create]
  set latest [dict create]
  foreach clock {clk_core clk_stat} {
    set values {}
    foreach pin [top_clock_pins $clock] {
      set name [[[sta::sta_to_db_pin $pin] getInst] getName]
      set value [slow_arrival $pin]
      dict set arrival $name $value
      dict set clock_of $name $clock
      dict set pin_of $name $pin
      lappend values $value
    }
    dict set latest $clock [tcl::mathfunc::max {*}$values]
  }
  set partition_latest [expr {[slow_max $partition_pins] + [::link_tree_latency clk_port max] +
    $::env(EARLY_LEAF_LINK_ALLOWANCE)}]
  set ceiling [expr {$::env(CLOCK_INSERTION_LIMIT) - $::env(CLOCK_INSERTION_MARGIN)}]
  dict set latest partitions $partition_latest
  set floor [dict create]
  dict for {name clock} $clock_of {
    dict set floor $name [expr {[dict get $latest $clock] - $own_window}]
  }
  # a floor is never above the insertion limit less its margin
  proc raise_floor {name level} {
    upvar floor floor clock_of clock_of ceiling ceiling
    if {![dict exists $clock_of $name]} return
    set level [expr {min($level, $ceiling)}]
    if {$level > [dict get $floor $name]} { dict set floor $name $level }
  }

  # registers that exchange data with the partitions
  set crossing_partition 0
  foreach link {0 1 2 3} {
    foreach iterm [[$block findInst u_link$link] getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {clk_port rx_wclk}} continue
      if {[$iterm isOutputSignal]} {
        set names [cone_registers $iterm forward]
      } elseif {[$iterm isInputSignal]} {
        set names [cone_registers $iterm backward]
      } else {
        continue
      }
      foreach name $names {
        if {[dict exists $clock_of $name] && [dict get $clock_of $name] eq "clk_core"} {
          raise_floor $name [expr {$partition_latest - $window}]
          incr crossing_partition
        }
      }
    }
  }
  # registers of clk_core and clk_stat that exchange data
  set crossing_stat 0
  dict for {name clock} $clock_of {
    if {$clock ne "clk_stat"} continue
    set inst [$block findInst $name]
    set others {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {SCD SCE RESET_B SET_B CLK}} {
        lappend others {*}[cone_registers $iterm backward]
      } elseif {[$iterm isOutputSignal]} {
        lappend others {*}[cone_registers $iterm forward]
      }
    }
    foreach other [lsort -unique $others] {
      if {![dict exists $clock_of $other] || [dict get $clock_of $other] ne "clk_core"} continue
      raise_floor $other [expr {[dict get $latest clk_stat] - $window}]
      raise_floor $name [expr {[dict get $latest clk_core] - $window}]
      incr crossing_stat
    }
  }

  # Each pass delays the leaves under their floor as far as their launch
  # slack allows; a later pass, on the arrivals and slacks that the one
  # before left, can go further where the registers that those paths
  # reach were delayed too.
  set chains_all 0
  set cells_all 0
  set added_all 0
  set limited_all 0
  set index 0
  for {set pass 0} {$pass < $::env(EARLY_LEAF_PASSES)} {incr pass} {
    if {$pass > 0} {
      dict for {name value} $arrival {
        dict set arrival $name [slow_arrival [dict get $pin_of $name]]
      }
    }
    # leaf nets of the registers under their floor
    set short [dict create]
    dict for {name value} $arrival {
      set pin [dict get $pin_of $name]
      if {![string match sg13g2_* [get_name [[$pin instance] liberty_cell]]]} continue
      set need [expr {[dict get $floor $name] - $value}]
      if {$need <= 0} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      dict lappend short [[$iterm getNet] getName] [list $iterm $pin $need]
    }
    set chains {}
    set cells 0
    set limited 0
    dict for {net_name entries} $short {
      set need [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
      # no later than the setup slack of the paths that the registers launch
      # allows, less a margin
      set slack [launch_slack [lmap entry $entries {lindex $entry 1}]]
      if {$slack - $::env(EARLY_LEAF_SLACK_MARGIN) < $need} {
        set need [expr {$slack - $::env(EARLY_LEAF_SLACK_MARGIN)}]
        incr limited
      }
      # and no later than the latest register of the clock
      set clock [dict get $clock_of [[[lindex $entries 0 0] getInst] getName]]
      set late [tcl::mathfunc::max {*}[lmap entry $entries {dict get $arrival [[[lindex $entry 0] getInst] getName]}]]
      set need [expr {min($need, [dict get $latest $clock] - $late)}]
      if {$need < $::env(EARLY_LEAF_MIN)} continue
      set x 0.0
      set y 0.0
      foreach entry $entries {
        lassign [[lindex $entry 0] getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set early [tcl::mathfunc::min {*}[lmap entry $entries {dict get $arrival [[[lindex $entry 0] getInst] getName]}]]
      set x [expr {$x / [llength $entries] / $dbu}]
      set y [expr {$y / [llength $entries] / $dbu}]
      set delays [expr {max(0, round(($need - $::env(EARLY_LEAF_DRIVER_DELAY)) / $::env(EARLY_LEAF_STAGE_DELAY)))}]
      set net [$block findNet $net_name]
      for {set stage 0} {$stage < $delays} {incr stage} {
        set net [new_buffer $delay_master early_leaf${index}_delay$stage $x $y $net $::env(EARLY_LEAF_LEGAL)]
        $net setSigType CLOCK
        incr cells
      }
      set net [new_buffer $drive_master early_leaf${index}_drive $x $y $net $::env(EARLY_LEAF_LEGAL)]
      $net setSigType CLOCK
      incr cells
      foreach entry $entries {
        move_load [lindex $entry 0] $net
      }
      set pins [lmap entry $entries {lindex $entry 1}]
      lappend chains [list $index $need $pins $x $y $delays $early]
      incr index
    }
    estimate_parasitics -placement

    # one correction: chains still short by more than half a delay stage get
    # more delay cells ahead of their buffer
    set added 0
    foreach chain $chains {
      lassign $chain chain_index need pins x y delays before
      set missing [expr {$need - ([tcl::mathfunc::min {*}[dict get [::clock_arrivals $pins] slow]] - $before)}]
      set more [expr {round($missing / $::env(EARLY_LEAF_STAGE_DELAY))}]
      if {$more < 1} continue
      set drive [$block findInst early_leaf${chain_index}_drive]
      set input [$drive findITerm A]
      set net [$input getNet]
      for {set stage $delays} {$stage < $delays + $more} {incr stage} {
        set net [new_buffer $delay_master early_leaf${chain_index}_delay$stage $x $y $net $::env(EARLY_LEAF_LEGAL)]
        $net setSigType CLOCK
        incr added
      }
      move_load $input $net
    }
    estimate_parasitics -placement
    puts [format "early leaves, pass %d: %d leaf nets delayed with %d cells, %d more in the correction,\
      %d held to their launch slack" $pass [llength $chains] $cells $added $limited]
    incr chains_all [llength $chains]
    incr cells_all $cells
    incr added_all $added
    incr limited_all $limited
  }
  foreach clock {clk_core clk_stat} {
    set values [dict get [::clock_arrivals [top_clock_pins $clock]] slow]
    puts [format "early leaves, %s: %.3f to %.3f ns at slow (latest before %.3f)" $clock \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $latest $clock]]
  }
  puts [format "early leaves: window %.2f ns, partitions' latest flop %.3f ns, %d and %d crossing pins,\
    %d leaf nets delayed with %d cells, %d more in the correction, %d held to their launch slack" \
    $window $partition_latest $crossing_partition $crossing_stat $chains_all $cells_all $added_all $limited_all]
  ::clock_report $clock_file "early leaves"
  repair_timing_helper -setup -skip_buffering
  if {$hold_here} {
    repair_timing_helper -hold
  }
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
::clock_report $clock_file "after repair"
