set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_root [[$block findBTerm clk_core] getNet]

# divider flops, test bypass cells and the forwarded clock back on their roots
foreach entry $::early_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect [$block findNet $net_name]
  $inst setDoNotTouch $held
}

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
  set loads [llength [lsearch -all [lmap iterm [$feed getITerms] {$iterm isInputSignal}] 1]]
  if {$loads < 8} {
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_$index]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x [expr {$pin_y - 10 * $dbu}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block sram_clock_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $clock_pin connect $net
    puts "$sram_name/$pin: own buffer on [$feed getName], beside [$nearest getName]"
  } else {
    $clock_pin connect $leaf
    puts "$sram_name/$pin: on leaf [$leaf getName] of [$nearest getName]"
  }
  incr index
}

# arrivals as built
source [file join [file dirname $::env(POST_CTS_TCL)] clock_report.tcl]
set clock_file $::env(REPORTS_DIR)/4_clock_latency.rpt
close [open $clock_file w]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::clock_report $clock_file "as built"

# latency matching
# Handoff bits are clocked through the trunk and the partition's own tree,
# whose latency the partition's view gives. The clk_core and clk_stat trees,
# or the trunk if it is the earlier, are delayed at their roots by chains of
# buffers to meet at the slow corner, as far as the top's insertion limit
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
    if {$clock ni [lmap c [get_property $pin clocks] {get_full_name $c}]} continue
    lappend pins $pin
  }
  return $pins
}

# Buffers go in one at a time between the root and its loads, except the
# pins that stay early, while the measured pins are more than half a stage
# short of the target. The first stage can even make them earlier, since it
# takes the load of the tree roots off the root net.
proc delay_root {net_name keep pins target location} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  set root [$block findNet $net_name]
  set stage_delay 0.06
  lassign $location x y
  for {set stage 0} {$stage < 30} {incr stage} {
    set before [slow_mean $pins]
    if {$target - $before < $stage_delay / 2} break
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $keep} {
        lappend loads $iterm
      }
    }
    set name [string map {. _} $net_name]_delay$stage
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round(($y - 3.78 * ($stage % 4)) * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $held
    }
    estimate_parasitics -placement
    if {$stage > 0} {
      set stage_delay [expr {max(0.02, [slow_mean $pins] - $before)}]
    }
  }
  puts [format "%s: %d delay stages, %.3f ns for a target of %.3f ns" $net_name $stage [slow_mean $pins] $target]
}

set limit $::env(CLOCK_INSERTION_LIMIT)
set core_pins [clock_pins clk_core *]
set bank_pins [clock_pins clk_core u_arb.*]
set stat_pins [clock_pins clk_stat *]
set partition_pins [lmap link {0 1 2 3} {get_pins u_link$link/clk_port}]
set view_latency [::link_tree_latency]
set core [slow_mean $bank_pins]
set core_spread [expr {[slow_max $core_pins] - [slow_mean $core_pins]}]
set stat [slow_mean $stat_pins]
set partition [expr {[slow_mean $partition_pins] + $view_latency}]
set target [expr {min(max($core, $stat, $partition), $limit - $core_spread)}]
puts [format "slow corner: capture banks %.3f, clk_stat %.3f, partition flops %.3f, target %.3f ns" \
  $core $stat $partition $target]

set keep [lmap entry $::early_pins {lrange $entry 0 1}]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
delay_root [$core_root getName] $keep $bank_pins $target \
  [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) - 20.0}]]
foreach mux {u_stat_mux u_port_mux} pins [list $stat_pins $partition_pins] \
  goal [list $target [expr {$target - $view_latency}]] {
  set cell [$block findInst u_clkgen.$mux.u_mux]
  lassign [$cell getLocation] mux_x mux_y
  delay_root [[[$cell findITerm X] getNet] getName] $keep $pins $goal \
    [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) - 7.56}]]
}
estimate_parasitics -placement
::clock_report $clock_file "matched"

# port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree exists. The SDC is read only once after the
# tree, since a reference pin cannot be replaced.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper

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
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
::clock_report $clock_file "after repair"
