set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_middle [expr {[[$block getDieArea] xCenter] / double($dbu)}]

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "placed %-28s %-3s at %9.2f %9.2f to %9.2f %9.2f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# partitions in one row on the south edge, link order from west to east
set channel $::env(LINK_CHANNEL)
if {$channel > 40.0} {
  error "partition channel of $channel um is wider than 40 um"
}
lassign [master_size [$block findInst u_link0]] link_width link_height
set row_width [expr {4 * $link_width + 3 * $channel}]

# The word bus port buffers, their hold cells and the partitions' input
# diodes need rows between the die's south edge and the partition pins, so
# the row of partitions stands on a band of standard-cell rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set link_bottom [expr {$core_bottom + $::env(LINK_SOUTH_ROWS) * $row_height / double($dbu)}]
set x [expr {$core_left + [snap [expr {($core_right - $core_left - $row_width) / 2}] 0.48]}]
for {set link 0} {$link < 4} {incr link} {
  set inst [$block findInst u_link$link]
  if {$inst eq "NULL"} {
    error "partition u_link$link not found"
  }
  place_fixed $inst $x $link_bottom R0
  set link_left($link) $x
  set x [expr {$x + $link_width + $channel}]
}
set link_right [expr {$x - $channel}]
if {$link_right > $core_right + 1e-6} {
  error "the partition row ends at $link_right um, beyond the core at $core_right um"
}
set link_top [expr {$link_bottom + $link_height}]

# west end of each partition's north pin group
set link_master [[$block findInst u_link3] getMaster]
set group_left $link_width
foreach mterm [$link_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] / double($dbu) > $link_height / 2} {
        set group_left [expr {min($group_left, [$box xMin] / double($dbu))}]
      }
    }
  }
}
set group_left_3 [expr {$link_left(3) + $group_left}]
puts "partition 3 pin group starts at x = $group_left_3 um"

# SRAMs by their wrapper instance, u_c0 and u_c1 in the context engine, u_s0 to u_s3 in statistics
foreach inst [$block getInsts] {
  if {[regexp {\.u_([cs][0-3])\.u_macro$} [$inst getName] -> key]} {
    set sram($key) $inst
  }
}
foreach key {c0 c1 s0 s1 s2 s3} {
  if {![info exists sram($key)]} {
    error "SRAM $key not found"
  }
}
lassign [master_size $sram(c0)] table_width table_height
lassign [master_size $sram(s0)] stat_width stat_height

# The context table's two SRAMs hold one entry between them, and the engine
# reads both, decides and writes both back in one cycle (stage D). Each has
# its 64 data bits spread along a 784 um edge, so side by side with the
# north pins between them the loop spanned 1.8 mm. C0 stands in the north
# row and C1 under it, mirrored, with their pin edges facing across a band
# that holds the engine, and both fit between the pin groups of partitions
# 0 and 1. The statistics SRAMs take the four corners of the strip, S1 and
# S2 mirrored so that their pins face S0 and S3 across a band of statistics
# logic.
set stat_clearance 20.0
set track 0.48
set link0_master [[$block findInst u_link0] getMaster]
set group_right 0.0
foreach mterm [$link0_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] / double($dbu) > $link_height / 2} {
        set group_right [expr {max($group_right, [$box xMax] / double($dbu))}]
      }
    }
  }
}
set gap_left [expr {$link_left(0) + $group_right}]
set gap_right [expr {$link_left(1) + $group_left}]
if {$gap_right - $gap_left < $table_width + 20.0} {
  error "the context table does not fit between the pin groups of partitions 0 and 1"
}
set table_left [snap [expr {($gap_left + $gap_right - $table_width) / 2}] $track]
set north_table [snap [expr {$core_top - $table_height}] 0.42]
set north_stat [snap [expr {$core_top - $stat_height}] 0.42]
set south_stat [snap [expr {$link_top + $stat_clearance}] 0.42]
place_fixed $sram(s0) $core_left $north_stat R0
place_fixed $sram(c0) $table_left $north_table R0
place_fixed $sram(c1) $table_left $south_stat MX
place_fixed $sram(s3) [snap [expr {$core_right - $stat_width}] $track] $north_stat R0
place_fixed $sram(s1) $core_left $south_stat MX
# S2 keeps clear of partition 3's pin group, where the handoff wires rise
set s2_left [snap [expr {min($core_right, $group_left_3 - $stat_clearance) - $stat_width}] $track]
place_fixed $sram(s2) $s2_left $south_stat MX

# a cell group kept inside a box of the given width, sized for its cells at the given density
proc place_group {name pattern x0 y0 width density {anchor bottom}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set height [expr {$area / ($density * $width)}]
  if {$anchor eq "top"} {
    set y0 [expr {floor(($y0 - $height) / 0.42) * 0.42}]
  }
  set region [odb::dbRegion_create $block ${name}_region]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x0 + $width) * $dbu)}] [expr {round(($y0 + $height) * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_group]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "%s region %.0f by %.0f um at %.2f %.2f for %d cells of %.0f um2" \
    $name $width $height $x0 $y0 [llength $members] $area]
}

# The arbiter, with its capture registers and two slots a link, stands at
# the mouth of the channel between partitions 1 and 2, between their pin
# groups, and hands the chosen descriptor west to the engine. The export
# buffer stands above it and sends the export port down that channel.
# ARBITER_PLACE = north swaps the two.
set channel_left [snap [expr {$link_left(2) - $channel}] $track]
set group_width $::env(GROUP_REGION_WIDTH)
set group_density $::env(GROUP_REGION_DENSITY)
set band $::env(MOUTH_BAND)
set arbiter_width $::env(ARBITER_REGION_WIDTH)
if {$::env(ARBITER_PLACE) eq "mouth"} {
  place_group arbiter u_arb.* $channel_left [expr {$link_top + $band}] $arbiter_width $group_density
  place_group export u_export.* $channel_left $core_top $group_width $group_density top
} else {
  place_group export u_export.* $channel_left [expr {$link_top + $band}] $group_width $group_density
  place_group arbiter u_arb.* $channel_left $core_top $arbiter_width $group_density top
}

# The home vector (the free marks of the context table's entries and the
# search for the lowest free one) has no SRAM or port of its own to hold
# it, and the global placer pushed its registers into the channels west
# and south of partition 0 (x 10 to 200 um, y 22 to 830 um on top-route-10),
# 500 to 1,000 um from the queue, descriptor and sweep logic around
# (900, 1400) that feeds and reads it: its search missed setup by 1.566 ns
# across that distance. With HOME_REGION_DENSITY above 0, its registers are
# held during global placement in a box west of the context table, between
# S1 and partition 0's north pin group, at that density.
# HOME_REGION_PLACE = band puts the box instead at the east end of the band
# between S1 and S0, against the table's west side.
if {$::env(HOME_REGION_DENSITY) > 0} {
  set halo $::env(SRAM_HALO)
  if {$::env(HOME_REGION_PLACE) eq "band"} {
    set area 0.0
    foreach inst [$block getInsts] {
      if {[string match u_ctx.u_home.* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
    set home_bottom [expr {[[$sram(s1) getBBox] yMax] / double($dbu) + $halo}]
    set home_top [expr {[[$sram(s0) getBBox] yMin] / double($dbu) - $halo}]
    set home_right [expr {[[$sram(s1) getBBox] xMax] / double($dbu)}]
    set width [expr {ceil($area / ($::env(HOME_REGION_DENSITY) * ($home_top - $home_bottom)) / $track) * $track}]
    place_group home u_ctx.u_home.* [snap [expr {$home_right - $width}] $track] \
      [expr {ceil($home_bottom / 0.42) * 0.42}] $width $::env(HOME_REGION_DENSITY)
  } else {
    set home_left [expr {[[$sram(s1) getBBox] xMax] / double($dbu) + $halo}]
    set home_right [expr {$link_left(0) + $group_left - 2.0}]
    place_group home u_ctx.u_home.* [snap $home_left $track] [expr {$link_top + $band}] \
      [snap [expr {$home_right - $home_left}] $track] $::env(HOME_REGION_DENSITY)
  }
}

# The tick counter counts clk_core cycles up to the configured period and
# steps the 8-bit tick that stamps every event. Left to the placer, its
# period compare and count stood at the east end of the strip beside the
# period register, and its tick register 2,700 um west beside the stamps,
# so the wrap signal ran there and back in one cycle (-9.2 ns at global
# route on top-route-17). With TICK_REGION_WIDTH above 0, its registers are
# held in a box of that width west of C1, beside the stamps that read it.
if {$::env(TICK_REGION_WIDTH) > 0} {
  set halo $::env(SRAM_HALO)
  set tick_right [expr {[[$sram(c1) getBBox] xMin] / double($dbu) - $halo}]
  set tick_width $::env(TICK_REGION_WIDTH)
  place_group tick u_ctx.u_tick.* [snap [expr {$tick_right - $tick_width}] $track] \
    [expr {ceil(($link_top + $::env(MOUTH_BAND)) / 0.42) * 0.42}] $tick_width $group_density
}
