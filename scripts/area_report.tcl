set level $::env(AREA_LEVEL)
set stage $::env(AREA_STAGE)
set file $::env(AREA_ODB)
set link_instances {u_link0 u_link1 u_link2 u_link3}
set results {}
set missed 0
proc figure {name value unit limit status where} {
  if {$status in {miss "not measured"}} { incr ::missed }
  lappend ::results [list $name $value $unit $limit $status $where]
}

read_db $file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {length} {
  return [format %.2f [expr {$length / $::dbu}]]
}
proc um2 {area} {
  return [format %.0f [expr {$area / $::dbu / $::dbu}]]
}

# standard cells without fill and decap, SRAMs, partition footprints
set area [dict create cells 0 fill 0 sram 0 partition 0 hold 0]
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "bxtr_link" ? "partition" : "sram"}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind cells
  }
  dict set area $kind [expr {[dict get $area $kind] + $size}]
  # repair_timing names each buffer that it adds for hold hold<n>
  if {$kind eq "cells" && [regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set area hold [expr {[dict get $area hold] + $size}]
    incr hold_buffers
  }
}
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] - [dict get $area partition]}]
set utilization [expr {100.0 * ([dict get $area cells] + [dict get $area sram]) / $free}]
set where "[um2 [dict get $area cells]] um2 cells and [um2 [dict get $area sram]] um2 SRAMs in [um2 $free] um2 of core"
if {$level eq "bxtr_top"} { append where " without the partitions" }

# Utilization is judged at the floorplan. Later it only grows by the tree
# and repair, so it is reported there without a limit.
if {$stage eq "floorplan"} {
  set target [expr {$level eq "bxtr_link" ? 53.0 : 52.0}]
  figure "starting utilization" [format %.2f $utilization] % "$target+-1.5" \
    [expr {abs($utilization - $target) <= 1.5 ? "met" : "miss"}] $where
} else {
  figure "utilization" [format %.2f $utilization] % - "no limit" \
    "$where, [um2 [dict get $area fill]] um2 fill and decap left out"

  # hold buffers, beside the count in the logs of the stages up to this database
  set logged ""
  set last_stage [string index [file tail $file] 0]
  if {[info exists ::env(AREA_LOGS)] && [file isdirectory $::env(AREA_LOGS)] && [string is digit -strict $last_stage]} {
    set logged 0
    foreach log [glob -nocomplain $::env(AREA_LOGS)/\[1-$last_stage\]_*.log] {
      set channel [open $log]
      foreach {line count} [regexp -all -inline {Inserted (\d+) hold buffers} [read $channel]] { incr logged $count }
      close $channel
    }
  }
  set share [expr {100.0 * [dict get $area hold] / [dict get $area cells]}]
  set where "$hold_buffers buffers named hold<n>, [um2 [dict get $area hold]] um2"
  if {$logged ne ""} { append where ", $logged inserted in the logs of [file tail $::env(AREA_LOGS)]" }
  if {$logged ne "" && $logged > 0 && $hold_buffers == 0} {
    figure "hold buffers of cell area" - % "<10" "not measured" "$where, so hold buffers are named otherwise"
  } else {
    figure "hold buffers of cell area" [format %.2f $share] % "<10" [expr {$share < 10.0 ? "met" : "miss"}] $where
  }
}

# The partitions taken as macros of the whole core give the top's second
# reading, which has no limit.
if {$level eq "bxtr_top"} {
  set whole [expr {100.0 * ([dict get $area cells] + [dict get $area sram] + [dict get $area partition]) /
    ([$core dx] * double([$core dy]))}]
  figure "utilization, partitions as macros" [format %.2f $whole] % - "no limit" \
    "[um2 [dict get $area partition]] um2 of partitions in [um2 [expr {double([$core dx]) * [$core dy]}]] um2 of core"
}

# partition outlines and the channels between them
if {$level eq "bxtr_top"} {
  set boxes {}
  foreach name $link_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      figure "$name outline" - um - "not measured" "no placed instance $name"
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    figure "$name outline" "[um [$box getDX]] x [um [$box getDY]]" um - placed \
      "at [um [$box xMin]] [um [$box yMin]], [$inst getOrient]"
  }
  set boxes [lsort -integer -index 1 $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes $index-1] west - west_bottom west_right west_top
    lassign [lindex $boxes $index] east east_left east_bottom - east_top
    set gap [expr {$east_left - $west_right}]
    set beside [expr {min($west_top, $east_top) > max($west_bottom, $east_bottom)}]
    figure "channel $west to $east" [um $gap] um "0-40" \
      [expr {$beside && $gap > 0 && $gap <= 40.0 * $dbu ? "met" : "miss"}] \
      [expr {$beside ? "" : "not side by side"}]
  }
  if {[llength $boxes] < 2} { figure "channels" - um "0-40" "not measured" "fewer than two partitions" }
}

# report
set output [open $::env(AREA_REPORT) w]
puts [format "%-34s %18s %-3s %-7s %-12s %s" figure value unit limit status where]
foreach line $results {
  puts [format "%-34s %18s %-3s %-7s %-12s %s" {*}$line]
  puts $output [join [list figure $level $stage {*}$line] "\t"]
}
close $output
if {$missed} {
  puts "area report $level $stage: $missed figures missed or not measured"
  exit 1
}
puts "area report $level $stage: every figure met"
