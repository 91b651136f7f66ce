# The divider flops, the test bypass cells and the four clock muxes are
# fixed in a row below the clk_core pin before global placement, so that the
# divided clocks start next to the pin and the dividers' own logic is
# pulled to them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y

set cells {}
foreach mux {u_port_mux u_stat_mux u_rx_mux u_hclk_mux} {
  set cell [$block findInst u_clkgen.$mux.u_mux]
  foreach input {A0 A1} {
    set net [[$cell findITerm $input] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  lappend cells $cell
}

# the second row below the core's top edge
set target [expr {[[$block getCoreArea] yMax] - 2 * 3780}]
set row ""
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box yMin] <= $target && [$box yMax] > $target && [$box xMin] <= $pin_x && [$box xMax] >= $pin_x} {
    set row $candidate
  }
}
if {$row eq ""} {
  error "no row below the clk_core pin"
}
lassign [$row getOrigin] row_x row_y
set site [[$row getSite] getWidth]

set width 0
foreach cell $cells {
  incr width [expr {[[$cell getMaster] getWidth] + 2 * $site}]
}
set x [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site) * $site}]
foreach cell $cells {
  $cell setOrient [$row getOrient]
  $cell setLocation $x $row_y
  $cell setPlacementStatus FIRM
  incr x [expr {[[$cell getMaster] getWidth] + 2 * $site}]
}
puts "clock generator cells fixed below clk_core: [llength $cells]"

# The forwarded clock's delay cell drives the exp_clk port at the south
# edge, at the foot of the channel between partitions 1 and 2. Left to the
# placer it stood 113 um from the port on release 1.0 and 1.45 mm from it in
# the strip on top-area-1, where its own output then drove the channel's
# length (327.7 fF against 300). It is fixed in the lowest row at the port,
# so that the clk_stat tree drives the channel and the cell drives the pin.
set delay [$block findInst u_exp_clk.u_delay]
set port [$block findBTerm exp_clk]
if {$delay eq "NULL" || $port eq "NULL"} {
  error "the forwarded clock's delay cell u_exp_clk.u_delay or the exp_clk port is missing"
}
lassign [$port getFirstPinLocation] found port_x port_y
set row ""
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box xMin] <= $port_x && [$box xMax] >= $port_x + [[$delay getMaster] getWidth]
      && ($row eq "" || abs([$box yMin] - $port_y) < abs([[$row getBBox] yMin] - $port_y))} {
    set row $candidate
  }
}
if {$row eq ""} {
  error "no row at the exp_clk port"
}
lassign [$row getOrigin] row_x row_y
set site [[$row getSite] getWidth]
$delay setOrient [$row getOrient]
$delay setLocation [expr {$row_x + (($port_x - [[$delay getMaster] getWidth] / 2 - $row_x) / $site) * $site}] $row_y
$delay setPlacementStatus FIRM
puts [format "forwarded clock delay cell fixed at %.2f %.2f, port at %.2f %.2f" \
  [expr {[lindex [$delay getLocation] 0] / double($dbu)}] [expr {$row_y / double($dbu)}] \
  [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]
