set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set track 0.48
set layers {Metal2 Metal4}
set ::placed {}

proc put_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size {0.24 1.0} -force_to_die_boundary
  lappend ::placed $name
}

proc bus {name high low} {
  set bits {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set bit $high} {$bit != $low + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# word buses straight below the partitions' own word bus pins, so each link
# keeps the front end's order that the partition fixes
for {set link 0} {$link < 4} {incr link} {
  set inst [$block findInst u_link$link]
  set origin [micron [lindex [$inst getLocation] 0]]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {![string match wd_* $name]} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {[$box yMin] != 0} {
      error "partition pin $name is not on the south edge"
    }
    set layer [[$box getTechLayer] getName]
    set x [expr {$origin + [micron [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    put_pin "ln${link}_[string range $name 3 end]" $layer $x 0
  }
}

# export port in the channel between partitions 1 and 2, with the forwarded
# clock in the middle and a free track on either side of it
set channel_left [micron [[[$block findInst u_link1] getBBox] xMax]]
set channel_right [micron [[[$block findInst u_link2] getBBox] xMin]]
set west [concat exp_ready exp_valid exp_first exp_last [bus exp_data 63 32]]
set east [bus exp_data 31 0]
set width [expr {$track * ([llength $west] + [llength $east] + 3)}]
set x [expr {round(($channel_left + $channel_right - $width) / 2 / $track) * $track}]
if {$x < $channel_left} {
  error "the export port does not fit the channel"
}
set index 0
foreach name $west {
  put_pin $name [lindex $layers [expr {$index % 2}]] $x 0
  set x [expr {$x + $track}]
  incr index
}
set x [expr {$x + $track}]
put_pin exp_clk Metal4 $x 0
set x [expr {$x + 2 * $track}]
set index 0
foreach name $east {
  put_pin $name [lindex $layers [expr {$index % 2}]] $x 0
  set x [expr {$x + $track}]
  incr index
}

# north edge, in the gap between C0 and C1: AHB-Lite to the west of clk_core,
# resets and test pins to the east, each clock with two free tracks on either side
set north {}
lappend north hsel hwrite {*}[bus htrans 1 0] {*}[bus hsize 2 0] hready
lappend north {*}[bus haddr 15 0] {*}[bus hwdata 31 0]
lappend north hreadyout hresp {*}[bus hrdata 31 0] irq
lappend north hresetn hclk clk_core rx_wclk rst_n rx_rst_n test_mode scan_en
lappend north {*}[bus scan_in 0 15] {*}[bus scan_out 0 15]
set clocks {hclk clk_core rx_wclk}
set offset 0.0
set index 0
set plan {}
foreach name $north {
  if {$name in $clocks} {
    set offset [expr {$offset + 2 * $track}]
    lappend plan [list $name Metal4 $offset]
    set clock_offset($name) $offset
    set offset [expr {$offset + 6 * $track}]
    set index 0
    continue
  }
  lappend plan [list $name [lindex $layers [expr {$index % 2}]] $offset]
  set offset [expr {$offset + 2 * $track}]
  incr index
}
set middle [micron [[$block getDieArea] xCenter]]
set shift [expr {round(($middle - $clock_offset(clk_core)) / $track) * $track}]
foreach entry $plan {
  lassign $entry name layer offset
  put_pin $name $layer [expr {$shift + $offset}] $die_height
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $::placed} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
puts "placed [llength $::placed] pins"
