set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc put_cell {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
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

# clock generator cells
# The divider flops and the matched test bypass cells are clocked straight
# from the clk_core pin, so that every divided clock starts as early as it can.
set ::early_pins {}
foreach mux {u_port_mux u_stat_mux u_rx_mux u_hclk_mux} {
  set cell [$block findInst u_clkgen.$mux.u_mux]
  foreach input {A0 A1} {
    set driver [driver_of [[$cell findITerm $input] getNet]]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    foreach iterm [$source getITerms] {
      if {[$iterm getNet] eq $core_root && [$iterm isInputSignal]} {
        lappend ::early_pins [list [$source getName] [[$iterm getMTerm] getName] [$core_root getName]]
        set held [$source isDoNotTouch]
        $source setDoNotTouch 0
        $iterm disconnect
        $source setDoNotTouch $held
      }
    }
  }
}
puts "clocked from the root: [llength $::early_pins] pins"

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
  set net [trunk_buffer ${name}_center $middle $::trunk_y $net]

  # two levels of equal branches
  foreach side {west east} sign {-1 1} {
    set branch [expr {$middle + $sign * $half * 2}]
    set node [trunk_buffer ${name}_${side} $branch $::trunk_y $net]
    foreach link [expr {$sign < 0 ? {0 1} : {2 3}}] {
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

# tree roots
# Only the listed nets get a tree: the clk_core pin, the clk_stat and hclk
# muxes and every clock gate behind them. The two flops left on each trunk
# source are reset synchronizers, which need no tree.
set roots [list [$core_root getName]]
foreach mux {u_stat_mux u_hclk_mux} {
  lappend roots [[[[$block findInst u_clkgen.$mux.u_mux] findITerm X] getNet] getName]
}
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
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
  }
}

# The flags are repeated here, since CTS_ARGS replaces the flow's own, and
# the kit's fanout limit of 8 binds the tree as well.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $roots " "]]
