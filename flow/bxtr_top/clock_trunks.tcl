# the top's layer parasitics for the tree and its repair (set_rc.tcl)
source $::env(TOP_SET_RC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# free sites
# Cells placed by this script take the nearest gap in the rows around their
# target and are fixed there. The four rows between the partition row and
# C1 or S2 are nearly full of the partitions' pin-side cells, and trunk
# buffers dropped on them were moved 210 um by the legalizer, over C1.
proc row_gaps {} {
  set block [ord::get_db_block]
  set ::row_used {}
  set ::rows_at {}
  set ::row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::row_base [[$block getCoreArea] yMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set ::row_used [$row getName] [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] {}]
    dict lappend ::rows_at [expr {([$box yMin] - $::row_base) / $::row_pitch}] [$row getName]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $::row_base) / $::row_pitch}]
    set last [expr {([$box yMax] - 1 - $::row_base) / $::row_pitch}]
    for {set index $first} {$index <= $last} {incr index} {
      if {![dict exists $::rows_at $index]} continue
      foreach name [dict get $::rows_at $index] {
        lassign [dict get $::row_used $name] x0 y0 x1 orient used
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        lappend used [list [$box xMin] [$box xMax]]
        dict set ::row_used $name [list $x0 $y0 $x1 $orient $used]
      }
    }
  }
}

proc put_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::row_used]} {
    row_gaps
  }
  set width [[$inst getMaster] getWidth]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set want_x [expr {round($x * $dbu)}]
  set want_y [expr {round($y * $dbu)}]
  set best ""
  dict for {name spec} $::row_used {
    lassign $spec x0 row_y x1 orient used
    set dy [expr {abs($row_y - $want_y)}]
    if {$dy > 60 * $dbu} continue
    set edges [list $x0]
    foreach span [lsort -integer -index 0 $used] {
      lappend edges [lindex $span 0] [lindex $span 1]
    }
    lappend edges $x1
    foreach {left right} $edges {
      set left [expr {$x0 + (($left - $x0 + $site - 1) / $site) * $site}]
      if {$right - $left < $width} continue
      set spot [expr {min(max($want_x, $left), $right - $width)}]
      set spot [expr {$x0 + (($spot - $x0) / $site) * $site}]
      if {$spot < $left} continue
      set cost [expr {abs($spot - $want_x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $name $spot $row_y $orient]
      }
    }
  }
  if {$best eq ""} {
    error "no free site within 60 um of [$inst getName] at $x $y"
  }
  lassign $best cost name spot row_y orient
  $inst setOrient $orient
  $inst setLocation $spot $row_y
  $inst setPlacementStatus FIRM
  lassign [dict get $::row_used $name] x0 y0 x1 orient used
  lappend used [list $spot [expr {$spot + $width}]]
  dict set ::row_used $name [list $x0 $y0 $x1 $orient $used]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set core_root [[$block findBTerm clk_core] getNet]

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocked SRAMs
# ahead of their registers. Their clock pins leave the net here and join
# the tree of their output registers once it is built.
set ::held_sram_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    set flops {}
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
        lappend flops [[$load getInst] getName]
      }
    }
    lappend ::held_sram_pins [list [$inst getName] [[$iterm getMTerm] getName] $flops]
    $iterm disconnect
  }
}
puts "held [llength $::held_sram_pins] SRAM clock pins"

# first stage
# Every clk_core load moves behind one buffer below the pin. Its net feeds
# the tree, the dividers and the bypass cells of the divided clocks, so that
# clk_core and the divided clocks leave one point and are balanced from there.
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

proc stage_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  put_cell $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set core_top [micron [[$block getCoreArea] yMax]]
set loads [lsearch -all -inline -not [$core_root getITerms] NULL]
set first_stage [stage_buffer clk_core_stage [micron $pin_x] [expr {$core_top - 3 * 3.78}] $core_root]
foreach iterm $loads {
  move_load $iterm $first_stage
}
set ::first_stage [$first_stage getName]

# registers beside and below the partitions
# Placement leaves some clk_core registers in the column west of partition 0
# and in the rows under the partitions (the free list of the context engine
# and some table registers). With them in its region, the tree builder ran
# its levels up and down the strip and reached them and the strip's own
# registers at up to 3.6 ns. Each such group gets a chain of repeaters from
# the first stage, about 500 um apart and kept off the SRAMs and the
# partition row, and the tree builder takes the chain's last net as a root.
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round(($::env(SRAM_HALO) + 2.0) * $dbu)}]
  lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set row_west [[[$block findInst u_link0] getBBox] xMin]
set row_east [[[$block findInst u_link3] getBBox] xMax]
set row_bottom [[[$block findInst u_link0] getBBox] yMin]
set row_top [[[$block findInst u_link0] getBBox] yMax]
lappend blocked [list $row_west $row_bottom $row_east [expr {$row_top + 2 * $dbu}]]

proc clear_of {point blocked} {
  lassign $point x y
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set dx 0
    set dy 0
    set least ""
    foreach move [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
      [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]] {
      set size [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]
      if {$least eq "" || $size < $least} {
        set least $size
        lassign $move dx dy
      }
    }
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  return [list $x $y]
}

set outside {}
foreach iterm [$first_stage getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
  if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} continue
  lassign [$iterm getAvgXY] found x y
  if {$y >= $row_top} continue
  set side [expr {$x < $row_west ? "west" : ($x > $row_east ? "east" : "south")}]
  dict lappend outside $side [list $iterm $x $y]
}
set ::branch_roots {}
lassign [[$block findInst clk_core_stage] getLocation] start_x start_y
# The branches leave the first stage through one buffer of their own: with
# a branch head each on it, the first stage drove 9 loads against the kit's
# fanout limit of 8 (top-signoff-8, top-signoff-9).
set branch_source $first_stage
if {[dict size $outside]} {
  set branch_source [stage_buffer clk_core_branch [micron $start_x] [expr {[micron $start_y] - 3.78}] $first_stage]
}
dict for {side members} $outside {
  set count [llength $members]
  set center_x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / $count}]
  set center_y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / $count}]
  set length [expr {abs($center_x - $start_x) + abs($center_y - $start_y)}]
  set steps [expr {max(1, int(ceil($length / (500.0 * $dbu))))}]
  set net $branch_source
  for {set step 1} {$step <= $steps} {incr step} {
    set point [list [expr {$start_x + ($center_x - $start_x) * $step / double($steps)}] \
      [expr {$start_y + ($center_y - $start_y) * $step / double($steps)}]]
    lassign [clear_of $point $blocked] x y
    set net [stage_buffer clk_core_${side}$step [micron $x] [micron $y] $net]
  }
  foreach entry $members {
    move_load [lindex $entry 0] $net
  }
  lappend ::branch_roots [$net getName]
  puts [format "clk_core registers %s of the strip: %d, %d repeaters" $side $count $steps]
}

# clock generator cells
# The dividers and the bypass cells of clk_port and clk_stat leave the first
# stage during the tree and go back on it afterwards. The bypass cells of
# rx_wclk and hclk are fed later through delay stages, so that their trees
# meet clk_core in the shift mode.
set ::early_pins {}
set ::shift_pins {}
foreach mux {u_port_mux u_stat_mux u_rx_mux u_hclk_mux} {
  set cell [$block findInst u_clkgen.$mux.u_mux]
  foreach input {A0 A1} {
    set driver [driver_of [[$cell findITerm $input] getNet]]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    foreach iterm [$source getITerms] {
      if {[$iterm getNet] ne $first_stage || ![$iterm isInputSignal]} continue
      set entry [list [$source getName] [[$iterm getMTerm] getName] $::first_stage]
      if {$mux in {u_rx_mux u_hclk_mux}} {
        lappend ::shift_pins [concat $entry $mux]
      } else {
        lappend ::early_pins $entry
      }
      move_load $iterm NULL
    }
  }
}
puts "on the first stage: [llength $::early_pins] pins, through delay stages: [llength $::shift_pins] pins"

# tree roots of clk_stat and hclk
# The muxes drive one buffer beside them, which the tree starts from. Driven
# by the mux alone, the clk_stat root wire reached a slew of 0.67 ns.
foreach mux {u_stat_mux u_hclk_mux} name {clk_stat_root hclk_root} {
  set cell [$block findInst u_clkgen.$mux.u_mux]
  set net [[$cell findITerm X] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  set box [$cell getBBox]
  set root [stage_buffer $name [micron [$box xMin]] \
    [expr {[micron [$box yMin]] - 3.78}] $net]
  foreach iterm $loads {
    move_load $iterm $root
  }
  set ::tree_root($mux) [$root getName]
}

# partition trunks
# clk_port and rx_wclk reach the four partitions through an H-tree of equal
# branches above the partition row, since their clock pins sit at the same
# place in every partition. The tree builder leaves these nets alone.
set ::trunk_nets {}
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set link_top [micron [[[$block findInst u_link0] getBBox] yMax]]
set trunk_y [expr {$link_top + 12.0}]

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  put_cell $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_nets [$output getName]
  return $output
}

proc build_trunk {name mux pin} {
  set block [ord::get_db_block]
  set source [[[$block findInst u_clkgen.$mux.u_mux] findITerm X] getNet]
  for {set link 0} {$link < 4} {incr link} {
    set iterm [[$block findInst u_link$link] findITerm $pin]
    set box [$iterm getBBox]
    set pin_x($link) [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    $iterm disconnect
  }
  set half [expr {($pin_x(1) - $pin_x(0)) / 2}]
  set middle [expr {($pin_x(0) + $pin_x(3)) / 2}]
  set mux_x [micron [[[$block findInst u_clkgen.$mux.u_mux] getBBox] xMin]]
  set mux_y [micron [[[$block findInst u_clkgen.$mux.u_mux] getBBox] yMin]]

  # from the mux down to the middle of the row, repeated every 900 um or so
  # A buf_16 drives 900 um of wire in under 0.1 ns more than 450 um, while
  # each stage costs 0.15 to 0.3 ns, so the trunk has as few as the wire allows.
  set net [trunk_buffer ${name}_root $mux_x [expr {$mux_y - 3.78}] $source]
  set fall [expr {$mux_y - $::trunk_y}]
  set steps [expr {max(1, int(ceil($fall / 900.0)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set net [trunk_buffer ${name}_drop$step $mux_x [expr {$mux_y - $step * $fall / $steps}] $net]
  }
  set run [expr {abs($middle - $mux_x)}]
  if {$run > 900.0} {
    set net [trunk_buffer ${name}_corner $mux_x $::trunk_y $net]
  }

  # two levels of equal branches, one buffer for each branch, so that no
  # buffer drives more than one long wire
  foreach side {west east} sign {-1 1} {
    set branch [expr {$middle + $sign * $half * 2}]
    set stem [trunk_buffer ${name}_center_$side $middle $::trunk_y $net]
    foreach link [expr {$sign < 0 ? {0 1} : {2 3}}] {
      set node [trunk_buffer ${name}_${side}$link $branch $::trunk_y $stem]
      set tap [trunk_buffer ${name}_tap$link $pin_x($link) [expr {$::link_top + 4.0}] $node]
      [[$block findInst u_link$link] findITerm $pin] connect $tap
    }
  }
}
set ::trunk_master $trunk_master
set ::link_top $link_top
set ::trunk_y $trunk_y
build_trunk port_trunk u_port_mux clk_port
build_trunk rx_trunk u_rx_mux rx_wclk
puts "partition trunks: [llength $::trunk_nets] nets"

# reset synchronizers of the trunk clocks
# The synchronizers of clk_port and rx_wclk are the only registers on their
# muxes' outputs besides the trunks. They leave the mux net and are placed
# at the tap of partition 1, and after the tree they are clocked through
# delay stages from that tap, to arrive with the partitions' earliest flops.
set ::leaf_pins {}
foreach mux {u_port_mux u_rx_mux} trunk {port_trunk rx_trunk} {
  set net [[[$block findInst u_clkgen.$mux.u_mux] findITerm X] getNet]
  set tap [[$block findInst ${trunk}_tap1] getLocation]
  set offset 8.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    lappend ::leaf_pins [list [$inst getName] CLK ${trunk}_tap1_net]
    move_load $iterm NULL
    put_cell $inst [expr {[micron [lindex $tap 0]] + $offset}] [expr {$::link_top + 8.0}]
    set offset [expr {$offset + 8.0}]
  }
}
puts "trunk leaves: [llength $::leaf_pins]"

# clock gates split by location
# Each entry of the statistics event FIFO has one clock gate, and the
# entry's registers follow their readers to all four statistics SRAMs at the
# ends of the strip, so one gate's tree spanned 3.4 mm: on top-route-14 its
# last buffers saw 1.95 ns of slew at slow, the entries' clock pins arrived
# at 4.06 ns (against about 2.4 ns for the strip's other registers), and the
# hold repair stalled on the entries' inputs. With GATE_SPLIT_SPAN above 0,
# the registers of a clock gate that spread wider than that many um are
# split by x into equal spans no wider, and each span past the first gets a
# copy of the gate on the same clock, enable and test inputs, placed at its
# registers' centre; the gate itself moves to the first span's centre. Each
# register keeps its clock, enable and test input, so its clock function is
# unchanged.
set split_span [expr {$::env(GATE_SPLIT_SPAN) * $dbu}]
set split_copies 0
if {$split_span > 0} {
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap entry $sinks {lindex $entry 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $west}]
    if {$width <= $split_span} continue
    set parts [expr {int(ceil($width / double($split_span)))}]
    set groups {}
    foreach entry $sinks {
      set part [expr {min($parts - 1, int(([lindex $entry 1] - $west) * $parts / double($width)))}]
      dict lappend groups $part $entry
    }
    set copy 0
    foreach part [lsort -integer [dict keys $groups]] {
      set members [dict get $groups $part]
      set count [llength $members]
      set center_x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / double($count)}]
      set center_y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / double($count)}]
      if {$copy == 0} {
        put_cell $gate [micron $center_x] [micron $center_y]
      } else {
        set name "[$gate getName]_split$copy"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} continue
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        set net [odb::dbNet_create $block "[$gated getName]_split$copy"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach entry $members {
          move_load [lindex $entry 0] $net
        }
        put_cell $clone [micron $center_x] [micron $center_y]
        incr split_copies
      }
      incr copy
    }
    puts [format "clock gate %s: registers over %.0f um, split in %d" [$gate getName] [micron $width] $copy]
  }
}
puts "clock gate copies: $split_copies"

# tree roots
# Only the listed nets get a tree: the first stage of clk_core, the roots of
# clk_stat and hclk and every clock gate behind them.
set roots [concat [list $::first_stage $::tree_root(u_stat_mux) $::tree_root(u_hclk_mux)] $::branch_roots]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "tree roots: $roots"

# Cells that must stay as instantiated, such as the forwarded clock's delay
# cell, are taken off the roots as well and go back on them after the tree.
foreach name $roots {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![$inst isDoNotTouch]} continue
    lappend ::early_pins [list [$inst getName] [[$iterm getMTerm] getName] $name]
    move_load $iterm NULL
  }
}

# The flags are repeated here, since CTS_ARGS replaces the flow's own, and
# the kit's fanout limit of 8 binds the tree as well.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -obstruction_aware -clk_nets [join $roots " "]]
