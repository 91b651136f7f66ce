# The table read leaves under 1 ns at the slow corner, so each C0 and C1
# output register is placed right under its SRAM pin before global
# placement and kept there. The pins are closer than a scan flop is wide,
# so neighbouring bits alternate between the first and second row below the halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]

set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict lappend rows $row_y $row
}

set placed 0
foreach key {c0 c1} {
  set sram [$block findInst u_ctx.u_$key.u_macro]
  set sram_bottom [[$sram getBBox] yMin]
  set below {}
  dict for {row_y members} $rows {
    if {$row_y + [[[lindex $members 0] getSite] getHeight] <= $sram_bottom - $halo} {
      lappend below $row_y
    }
  }
  set below [lrange [lsort -integer -decreasing $below] 0 1]

  # output pins that feed a register alone, west to east
  set outputs {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend outputs [list $pin_x [[lindex $loads 0] getInst]]
  }

  set index 0
  foreach entry [lsort -integer -index 0 $outputs] {
    lassign $entry pin_x flop
    set row_y [lindex $below [expr {$index % 2}]]
    set row ""
    foreach candidate [dict get $rows $row_y] {
      set box [$candidate getBBox]
      if {$pin_x >= [$box xMin] && $pin_x <= [$box xMax]} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      error "no row under [$sram getName] at x = [expr {$pin_x / double($dbu)}] um"
    }
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$row_x + round(($pin_x - [[$flop getMaster] getWidth] / 2 - $row_x) / double($site)) * $site}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x $row_y
    $flop setPlacementStatus FIRM
    incr index
    incr placed
  }
}
puts "table output registers placed at their pins: $placed"
