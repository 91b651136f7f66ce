# The last repair of the routed top (variant repair3, top.mk), on sign-off's
# parasitics of the second round's result: four edits that the rounds
# cannot make, then the changed nets routed as in eco_incremental.tcl. It repairs
# nothing else.
#
# Reset tree nets. The rounds keep every reset tree net as routed
# (eco_keep.tcl). On the release run at fd6de34 the rx_wclk reset's root, a
# buf_16 at x 1786, drove the four partitions' rx_rst_n pins (0.26 pF each)
# across 2.8 mm of wire, and sign-off read 2.853 ns of slew at partition 3's
# pin and 2.543 ns at partition 2's against 2.507. Here a reset tree net
# with a pin over the slew limit gives each group of its loads (within
# LAST_RESET_GROUP um) that lies farther than LAST_RESET_REACH um from its
# driver a buffer of its own at the group's centre, so that the long wire
# ends on one buffer input instead of the partitions' pins.
#
# Gates over the antenna ratio. On the same run partition 3's scan_out[0]
# reached its port buffer, a buf_1, over a Metal2 piece with a cumulative
# area ratio of 395 against 200; the rounds' antenna repair had put ten
# diodes on the net, none on that piece. A buffer whose input breaks a ratio
# in the router's own antenna check takes the smallest buffer of the kit
# whose gate area brings the ratio under the limit less LAST_ANTENNA_MARGIN
# percent.
#
# Setup endpoints near a miss. A buffer on the worst path to an endpoint
# within LAST_SETUP_MARGIN ns of a setup miss goes one size up (below).
#
# The clock branch beside the partitions. The tree places the registers of
# clk_core that stand west of partition 0 (195 of the home vector's
# free_mark registers and nine more) on a branch of their own from the first
# stage, delayed at the tree to the capture banks' target on the placement's
# estimate (post_cts.tcl). On the routed layout of the release run at
# fd6de34 that estimate did not hold: the branch's registers came to 2.01 to
# 2.25 ns at slow and the rest of clk_core, the divider flops apart, to 2.37
# to 2.83 ns, 0.44 ns later on average, so the clock report read 0.779 ns of
# skew within clk_core against 0.6. Here the branch buffer named by
# LAST_CLOCK_BRANCH gets as many more stages of CLOCK_DELAY_CELL ahead of it,
# beside it, as bring the middle of its registers' arrivals to the middle of
# the others', each stage taken as long as the branch buffer's own delay.
# The divider flops (the start points of LAST_CLOCK_DIVIDER_PINS) are left
# out, as the clock report leaves them out of its second figure.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
set common [file join [file dirname [info script]] .. common]
source [file join $common eco_edits.tcl]
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$::env(ECO_PARASITICS) eq ""} {
  error "eco_last: ECO_PARASITICS must name sign-off's parasitics folder"
}
set spef_files [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
foreach corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}] {
  read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $spef_files $corner]
}
puts "eco_last: before, on sign-off's parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set violators [eco_electrical_violators]
puts "eco_last: [llength $violators] pins over the slew or capacitance limit"

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
eco_touch_open_nets
eco_snapshot

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc xy_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# reset tree nets with a pin over the limit
set reset_nets [dict create]
foreach name $violators {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || ![string match *_rst_tree_* [[$driver getInst] getName]]} continue
  dict set reset_nets [$net getName] $net
}
set buffered 0
set master [[ord::get_db] findMaster $::env(LAST_RESET_BUFFER)]
dict for {name net} $reset_nets {
  set driver [driver_iterm $net]
  lassign [xy_of $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [xy_of $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(LAST_RESET_REACH) * $dbu} {
      lappend far [list $iterm $x $y]
    }
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set index 0
  # groups along x: a load joins the group of the last one while it lies
  # within LAST_RESET_GROUP um of that group's first
  set groups {}
  set group {}
  foreach load [lsort -integer -index 1 $far] {
    if {[llength $group] && abs([lindex $load 1] - [lindex $group 0 1]) + abs([lindex $load 2] - [lindex $group 0 2])
        > $::env(LAST_RESET_GROUP) * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  if {[llength $group]} { lappend groups $group }
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block $master ${name}_last$index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_last${index}_net]
    [$buffer findITerm X] connect $out
    foreach load $group {
      set iterm [lindex $load 0]
      set inst [$iterm getInst]
      set inst_held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $out
      $inst setDoNotTouch $inst_held
    }
    $out setDoNotTouch $held
    puts [format "eco_last: %s: %d loads at %.0f %.0f under %s" $name [llength $group] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$buffer getName]]
    incr index
    incr buffered
  }
  $net setDoNotTouch $held
}
puts "eco_last: reset tree nets over the slew limit: [dict size $reset_nets], $buffered buffers"

# gate areas of the kit's buffers, from its LEF
set gate_area [dict create]
set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
set macro ""
set in_a 0
while {[gets $lef line] >= 0} {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} { set in_a 0; continue }
  if {[regexp {^\s*PIN\s+A\s*$} $line]} { set in_a 1; continue }
  if {$in_a && [regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && [string match sg13g2_buf_* $macro]} {
    dict set gate_area $macro $area
    set in_a 0
  }
}
close $lef
if {[dict size $gate_area] == 0} {
  error "eco_last: no buffer gate area read from the LEF"
}

# buffer inputs over an antenna ratio, from the router's own check
set report $::env(REPORTS_DIR)/eco_last_antennas_before.log
check_antennas -report_file $report
set pin ""
set ratio ""
set worst [dict create]
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^Net:} $line]} { set pin ""; continue }
  if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin cell]} continue
  if {[regexp {area ratio:\s+([0-9.]+)} $line -> value]} { set ratio $value; continue }
  if {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> required] && $pin ne "" && $required > 0} {
    set need [expr {$ratio / $required}]
    if {![dict exists $worst $pin] || $need > [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin [list $need $cell]
    }
  }
}
close $file
set resized 0
set scale [expr {1.0 - $::env(LAST_ANTENNA_MARGIN) / 100.0}]
dict for {pin entry} $worst {
  lassign $entry need cell
  if {![string match sg13g2_buf_* $cell] || ![dict exists $gate_area $cell]} {
    puts "eco_last: $pin ($cell) over an antenna ratio by [format %.2f $need] times, not a buffer, left"
    continue
  }
  set target [expr {[dict get $gate_area $cell] * $need / $scale}]
  set choice ""
  foreach {candidate area} [lsort -stride 2 -index 1 -real $gate_area] {
    if {$area >= $target} { set choice $candidate; break }
  }
  if {$choice eq ""} {
    puts "eco_last: $pin ($cell) needs a gate area of [format %.3f $target] um2, more than any buffer; left"
    continue
  }
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    set inst [sta::sta_to_db_inst [get_cells [file dirname $pin]]]
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $choice]
  $inst setDoNotTouch $held
  puts [format "eco_last: %s: %s to %s (ratio %.2f times the limit)" $pin $cell $choice $need]
  incr resized
}
puts "eco_last: buffers over an antenna ratio resized: $resized"

# Setup endpoints within LAST_SETUP_MARGIN ns of a miss: on the worst path
# to each, the buffer with the longest stage delay goes one size up in the
# kit (1, 2, 4, 8, 16). On the release run at bec3bf7 the second round's
# result missed by 0.4 ps at slow on one path, partition 3's scan_out[2] to
# the top's scan_out[11], whose port buffer, a buf_2, took 0.558 ns on
# 191 fF; every other endpoint had 0.09 ns or more.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The paths are read in full before any cell changes: a path end that
# find_timing_paths returned is not valid after an edit of the netlist or a
# query of a pin's arrival, so a stage's delay comes from the arrivals
# stored at the path's own points (from a buffer's input to its output).
set choices {}
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(LAST_SETUP_MARGIN) \
                   -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set best ""
  set best_delay 0
  set input_arrival ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_top_level_port]} continue
    if {![$pin is_driver]} {
      set input_arrival $arrival
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set cell [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $cell]
    if {$input_arrival ne "" && $index >= 0 && $index < [llength $sizes] - 1 && ![$inst isDoNotTouch]
        && $arrival - $input_arrival > $best_delay} {
      set best [$inst getName]
      set best_delay [expr {$arrival - $input_arrival}]
    }
    set input_arrival ""
  }
  lappend choices [list $endpoint $slack $best $best_delay]
}
set upsized 0
set done [dict create]
foreach choice $choices {
  lassign $choice endpoint slack name delay
  if {$name eq ""} {
    puts "eco_last: $endpoint within the setup margin, no buffer on its worst path to size; left"
    continue
  }
  if {[dict exists $done $name]} continue
  dict set done $name 1
  set inst [$block findInst $name]
  set cell [[$inst getMaster] getName]
  set larger [lindex $sizes [expr {[lsearch -exact $sizes $cell] + 1}]]
  $inst swapMaster [[ord::get_db] findMaster $larger]
  puts [format "eco_last: %s (slack %.4f ns): %s %s to %s (its stage %.3f ns)" $endpoint $slack \
    $name $cell $larger $delay]
  incr upsized
}
puts "eco_last: buffers on paths within the setup margin sized up: $upsized"

# the cells whose clock comes from a clock net, through buffers and clock
# gates (a dict of their names)
proc clock_sinks_below {net} {
  set below [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_slgcp* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        dict set below [$inst getName] 1
      }
    }
  }
  return $below
}

proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set late_stages 0
if {$::env(LAST_CLOCK_BRANCH) ne ""} {
  set branch [$block findInst $::env(LAST_CLOCK_BRANCH)]
  if {$branch eq "NULL"} {
    error "eco_last: no clock branch buffer $::env(LAST_CLOCK_BRANCH)"
  }
  set below [clock_sinks_below [[$branch findITerm X] getNet]]
  # (the fan-in's start points count the top itself, for its clock port)
  set dividers {}
  foreach cell [get_fanin -to [get_pins $::env(LAST_CLOCK_DIVIDER_PINS)] -flat -only_cells -startpoints_only] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend dividers [$inst getName]
    }
  }
  if {![llength $dividers]} {
    error "eco_last: no divider flop before $::env(LAST_CLOCK_DIVIDER_PINS)"
  }
  # the clock pins of the clock's registers of the kit, by the database's
  # names, behind the branch and elsewhere
  set branch_pins {}
  set other_pins {}
  foreach pin [all_registers -clock [get_clocks $::env(LAST_CLOCK)] -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match sg13g2_* [[$inst getMaster] getName]] || [$inst getName] in $dividers} continue
    if {[dict exists $below [$inst getName]]} {
      lappend branch_pins $pin
    } else {
      lappend other_pins $pin
    }
  }
  if {![llength $branch_pins] || ![llength $other_pins]} {
    error "eco_last: [llength $branch_pins] clock pins behind $::env(LAST_CLOCK_BRANCH), [llength $other_pins] others"
  }
  lassign [arrival_range $branch_pins] branch_min branch_max
  lassign [arrival_range $other_pins] other_min other_max
  set lag [expr {($other_min + $other_max - $branch_min - $branch_max) / 2.0}]
  set stage_delay [expr {[get_property [get_pins $::env(LAST_CLOCK_BRANCH)/X] arrival_max_rise]
    - [get_property [get_pins $::env(LAST_CLOCK_BRANCH)/A] arrival_max_rise]}]
  set late_stages [expr {max(0, int(round($lag / $stage_delay)))}]
  puts [format "eco_last: %s: %d clock pins at %.3f to %.3f ns, %d others of %s at %.3f to %.3f ns; %.3f ns behind, %d stages of %.3f ns" \
    $::env(LAST_CLOCK_BRANCH) [llength $branch_pins] $branch_min $branch_max [llength $other_pins] $::env(LAST_CLOCK) \
    $other_min $other_max $lag $late_stages $stage_delay]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  set input [$branch findITerm A]
  set net [$input getNet]
  lassign [$branch getLocation] branch_x branch_y
  for {set stage 0} {$stage < $late_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master $::env(LAST_CLOCK_BRANCH)_late$stage]
    $buffer setLocation [expr {$branch_x - ($stage + 1) * 20 * $dbu}] $branch_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block $::env(LAST_CLOCK_BRANCH)_late${stage}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  if {$late_stages > 0} {
    set held [$branch isDoNotTouch]
    $branch setDoNotTouch 0
    $input disconnect
    $input connect $net
    $branch setDoNotTouch $held
    lassign [arrival_range $branch_pins] branch_min branch_max
    puts [format "eco_last: %s's clock pins now at %.3f to %.3f ns, before routing" $::env(LAST_CLOCK_BRANCH) \
      $branch_min $branch_max]
  }
}

eco_legalize
eco_open_changed_nets
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_last.rpt
estimate_parasitics -global_routing
puts "eco_last: on the incremental global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {$late_stages > 0} {
  lassign [arrival_range $branch_pins] branch_min branch_max
  lassign [arrival_range $other_pins] other_min other_max
  puts [format "eco_last: %s's clock pins at %.3f to %.3f ns, the others at %.3f to %.3f ns, on the global route's estimate" \
    $::env(LAST_CLOCK_BRANCH) $branch_min $branch_max $other_min $other_max]
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
