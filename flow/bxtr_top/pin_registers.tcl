# The table read leaves under 1 ns at the slow corner, so each C0 and C1
# output register is placed beside its SRAM before global placement and
# kept there, in two rows outside the halo. The pins are closer than a scan
# flop is wide, so neighbouring bits alternate between the first and second
# row. C1 stands mirrored (MX), with its pins on its north edge, and its
# registers under it are a macro's height from their pins: on top-route-14
# the global route took one such net 4 mm round the partitions (-2.29 ns at
# sign-off). With TABLE_PIN_EDGE = 1 each SRAM's registers stand on its pin
# edge, facing the channel between C0 and C1; that moved the global
# placement and left the tick counter and the home vector's search worse
# (top-route-17, top-route-20). With 2 they stand under both SRAMs during
# global placement, which then places as with 0, and C1's move to its pin
# edge after it (post_global_place.tcl). 0 keeps both banks under their
# SRAMs.
# in a procedure of its own, since the scripts sourced after it share the
# caller's variables
proc place_table_registers {} {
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
    set sram_box [$sram getBBox]
    # the pin edge: the macro's pins lie on its south edge in R0 and on its
    # north edge when mirrored about the x axis
    switch -- [$sram getOrient] {
      R0 - MY { set north 0 }
      MX - R180 { set north 1 }
      default { error "[$sram getName]: orientation [$sram getOrient] not handled" }
    }
    set pin_edge $north
    if {$::env(TABLE_PIN_EDGE) == 0 || ($::env(TABLE_PIN_EDGE) == 2 && ![info exists ::table_after_gpl])} {
      set north 0
    }
    set beside {}
    dict for {row_y members} $rows {
      set height [[[lindex $members 0] getSite] getHeight]
      if {!$north && $row_y + $height <= [$sram_box yMin] - $halo} {
        lappend beside $row_y
      } elseif {$north && $row_y >= [$sram_box yMax] + $halo} {
        lappend beside $row_y
      }
    }
    if {$north} {
      set pin_rows [lrange [lsort -integer -increasing $beside] 0 1]
    } else {
      set pin_rows [lrange [lsort -integer -decreasing $beside] 0 1]
    }

    # output pins that feed a register alone, west to east
    set outputs {}
    foreach iterm [$sram getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
      if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {abs($pin_y - ($pin_edge ? [$sram_box yMax] : [$sram_box yMin])) > 2 * $dbu} {
        error "[$sram getName] [[$iterm getMTerm] getName] is not on the edge that its orientation gives"
      }
      lappend outputs [list $pin_x [[lindex $loads 0] getInst]]
    }

    set index 0
    foreach entry [lsort -integer -index 0 $outputs] {
      lassign $entry pin_x flop
      set row_y [lindex $pin_rows [expr {$index % 2}]]
      set row ""
      foreach candidate [dict get $rows $row_y] {
        set box [$candidate getBBox]
        if {$pin_x >= [$box xMin] && $pin_x <= [$box xMax]} {
          set row $candidate
        }
      }
      if {$row eq ""} {
        error "no row beside [$sram getName] at x = [expr {$pin_x / double($dbu)}] um"
      }
      set site [[$row getSite] getWidth]
      lassign [$row getOrigin] row_x row_y
      set x [expr {$row_x + round(($pin_x - [[$flop getMaster] getWidth] / 2 - $row_x) / double($site)) * $site}]
      $flop setPlacementStatus PLACED
      $flop setOrient [$row getOrient]
      $flop setLocation $x $row_y
      $flop setPlacementStatus FIRM
      incr index
      incr placed
    }
  }
  puts "table output registers placed at their pins: $placed"
}
place_table_registers
