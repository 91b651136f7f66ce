set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ports matching a pattern, highest bus bit first
proc ports_like {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set bit 0
    regexp {\[([0-9]+)\]$} $name -> bit
    lappend found [list $bit $name]
  }
  return [lmap entry [lsort -integer -index 0 -decreasing $found] {lindex $entry 1}]
}

# ports of one direction matching a pattern, single bits ahead of the
# buses and each bus highest bit first
proc port_group {block pattern direction} {
  set ordered {}
  set buses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getIoType] ne $direction} continue
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      if {$bus ni $buses} {
        lappend buses $bus
      }
    } else {
      lappend ordered $name
    }
  }
  foreach bus $buses {
    lappend ordered {*}[ports_like $block "$bus\\\[*"]
  }
  return $ordered
}

# pins sit on the 0.48 um track grid, counted in whole tracks
proc put_pin {name layer column y} {
  place_pin -pin_name $name -layer $layer -location [list [expr {$column * 0.48}] $y] \
    -pin_size {0.24 1.0} -force_to_die_boundary
}

# word bus, mid south edge, west to east
# each K flag leads its byte, most significant byte first as on the wire
set word_bus [list wd_valid wd_err]
foreach lane {3 2 1 0} {
  lappend word_bus "wd_k\[$lane\]"
  for {set bit [expr {8 * $lane + 7}]} {$bit >= 8 * $lane} {incr bit -1} {
    lappend word_bus "wd_data\[$bit\]"
  }
}
set step 4
set column [expr {round(($die_width / 0.48 - $step * ([llength $word_bus] - 1)) / 2)}]
set layers {Metal2 Metal4}
set index 0
foreach name $word_bus {
  put_pin $name [lindex $layers [expr {$index % 2}]] $column 0
  incr column $step
  incr index
}

# everything else, one group at the east end of the north edge
set group {}
lappend group clk_port rx_wclk rst_n rx_rst_n
lappend group test_mode scan_en {*}[ports_like $block scan_in*] {*}[ports_like $block scan_out*]
lappend group cfg_toggle cfg_write {*}[ports_like $block cfg_addr*] {*}[ports_like $block cfg_wdata*]
lappend group cfg_ack_toggle {*}[ports_like $block cfg_rdata*] evt_irq
lappend group {*}[port_group $block dq_* INPUT] {*}[port_group $block dq_* OUTPUT]

set placed [concat $word_bus $group]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# adjacent pins alternate between Metal2 and Metal4, one track apart,
# and each clock pin keeps a free track on either side
set clocks {clk_port rx_wclk}
set column [expr {int(floor(($die_width - 9.6) / 0.48))}]
set index 0
foreach name [lreverse $group] {
  if {$name in $clocks} {
    incr column -1
    put_pin $name Metal4 $column $die_height
    incr column -2
    set index 0
    continue
  }
  put_pin $name [lindex $layers [expr {$index % 2}]] $column $die_height
  incr column -1
  incr index
}
