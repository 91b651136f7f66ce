# SRAM inputs tied to a constant share their tie cells.
#
# The flow's repair_tie_fanout gives every tied pin a tie cell of its own.
# At the top the six SRAMs' BIST inputs, write masks and unused port inputs
# are 1,455 of the 1,551 tied pins, 10,560 um2 or 2.2% of the cells at the
# floorplan (release 1.0's 2_floorplan.odb). Here the pins of one SRAM tied to
# the same level share one tie cell, taken along the SRAM's pin edge in
# order, up to the fanout limit (TIE_SHARE_FANOUT) and within a span of
# TIE_SHARE_SPAN um from the group's first pin, so that a tie net stays a
# short stub along the edge. Pins of registers, partitions and ports keep
# their own tie cells. Nothing else changes: each pin keeps its level.
# On release 1.0's netlist this removes 1,223 tie cells (8,876 um2), and the
# starting utilization goes from 54.39% to 54.05% (runs/top-area.rst).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout $::env(TIE_SHARE_FANOUT)
set span [expr {round($::env(TIE_SHARE_SPAN) * $dbu)}]
set tie_masters [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
if {$fanout < 1 || $fanout > 8} {
  error "tie_share: TIE_SHARE_FANOUT $fanout is outside 1 to 8, the library's fanout limit"
}

# one entry a tied SRAM pin: its tie cell, net and position along the edge
set groups [dict create]
set before 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $tie_masters} continue
  incr before
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq {} || [$output getNet] eq "NULL"} {
    error "tie_share: tie cell [$inst getName] drives no net"
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set load_master [[$load getInst] getMaster]
  if {![$load_master isBlock] || ![string match RM_IHPSG13_* [$load_master getName]]} continue
  set box [[$load getMTerm] getBBox]
  set key [list $master [[$load getInst] getName]]
  dict lappend groups $key [list [$box xMin] $inst $net $load]
}

set removed 0
set shared 0
dict for {key pins} $groups {
  set pins [lsort -integer -index 0 $pins]
  set keep {}
  foreach pin $pins {
    lassign $pin x inst net load
    if {$keep ne {}} {
      lassign $keep first_x keep_net count
      if {$count < $fanout && $x - $first_x <= $span} {
        $load disconnect
        $load connect $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set keep [list $first_x $keep_net [expr {$count + 1}]]
        continue
      }
    }
    set keep [list $x $net 1]
    incr shared
  }
}

# every tie net now drives at most the fanout limit
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_masters} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    if {$loads > $fanout} {
      error "tie_share: [$inst getName] drives $loads pins, over $fanout"
    }
  }
}
puts "tie_share: [dict size $groups] SRAM pin groups, $before tie cells before, $removed removed,\
  $shared tie cells now serve the SRAMs' tied pins"
