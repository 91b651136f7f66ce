# Holds the placed partition and its flow settings to the floorplan and scan
# plan. Run from the repository root:
#   openroad -exit -no_init scripts/check_floorplan.tcl
# LINK_ODB and LINK_CONFIG name another database or configuration.

set root [file normalize [file dirname [info script]]/..]
set odb_file [expr {[info exists ::env(LINK_ODB)] ? $::env(LINK_ODB) :
  "$root/build/bxtr_link/results/ihp-sg13g2/bxtr_link/base/3_3_place_gp.odb"}]
set config_file [expr {[info exists ::env(LINK_CONFIG)] ? $::env(LINK_CONFIG) :
  "$root/flow/bxtr_link/config.mk"}]

# plan
set target_utilization 53.0
set utilization_tolerance 1.5
set placed_utilization_max 60.0
set band_min 120.0
set top_layer Metal5
set pin_layers {Metal2 Metal4}
set word_bus [list wd_valid wd_err]
foreach lane {3 2 1 0} {
  lappend word_bus "wd_k\[$lane\]"
  for {set bit [expr {8 * $lane + 7}]} {$bit >= 8 * $lane} {incr bit -1} {
    lappend word_bus "wd_data\[$bit\]"
  }
}

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}
proc pass {text} {
  puts "ok   $text"
}

# flow settings, from the configuration's export lines
set settings {}
set text [regsub -all {\\\n} [read [open $config_file]] " "]
foreach line [split $text "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    miss "the configuration sets no $name"
    return ""
  }
  return [dict get $::settings $name]
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / $::dbu}]
}

# outline
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set wanted [setting $name]
  set found [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $v}]
  set same [expr {[llength $wanted] == 4}]
  foreach a $wanted b $found {
    if {$same && abs($a - $b) > 0.001} { set same 0 }
  }
  if {$same} { pass "$name is $wanted" } else { miss "$name is $found, the configuration says $wanted" }
}

# utilization, cells and macros over the core
set macros {}
set cell_area 0.0
set own_area 0.0
set macro_area 0.0
set inserted {^(input|output|fanout|wire|load_slew|max_cap|max_length|split|rebuffer|hold|clkbuf|clkload|delay)[0-9]+$}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {![regexp $inserted [$inst getName]]} {
      set own_area [expr {$own_area + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set floorplan_utilization [expr {100.0 * ($own_area + $macro_area) / $core_area}]
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {abs($floorplan_utilization - $target_utilization) <= $utilization_tolerance} {
  pass [format "utilization %.1f%% without the flow's buffers (target %.1f%%)" $floorplan_utilization $target_utilization]
} else {
  miss [format "utilization %.1f%% without the flow's buffers, target %.1f%% +- %.1f" \
    $floorplan_utilization $target_utilization $utilization_tolerance]
}
if {$placed_utilization <= $placed_utilization_max} {
  pass [format "utilization %.1f%% as placed (at most %.1f%%)" $placed_utilization $placed_utilization_max]
} else {
  miss [format "utilization %.1f%% as placed, above %.1f%%" $placed_utilization $placed_utilization_max]
}

# queue SRAMs: orientation, place, grid and keep-out
set q0 [lsearch -all -inline -glob [lmap m $macros {$m getName}] *u_q0*]
set q1 [lsearch -all -inline -glob [lmap m $macros {$m getName}] *u_q1*]
if {[llength $macros] != 2 || [llength $q0] != 1 || [llength $q1] != 1} {
  miss "expected two macros, u_q0 and u_q1, found [lmap m $macros {$m getName}]"
} else {
  set q0 [$block findInst $q0]
  set q1 [$block findInst $q1]
  foreach {inst orient side} [list $q0 R0 down $q1 MX up] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] eq $orient} {
      pass "$name in $orient, pins facing $side"
    } else {
      miss "$name in [$inst getOrient], the plan has $orient with its pins facing $side"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      miss "$name reaches outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      miss "$name is off the 0.005 um manufacturing grid"
    }
    if {[$box xMin] != [$core xMin]} {
      miss "$name is not flush with the west core edge"
    }
  }
  set box0 [$q0 getBBox]
  set box1 [$q1 getBBox]
  set band [um [expr {[$box0 yMin] - [$box1 yMax]}]]
  if {[$box0 yMin] > [$box1 yMax] && $band >= $band_min} {
    pass [format "Q1 under Q0 with a band of %.1f um between them" $band]
  } else {
    miss [format "Q1 must sit under Q0 with a band of at least %.1f um, found %.1f um" $band_min $band]
  }
  if {[um [expr {[$core yMax] - [$box0 yMax]}]] > 3.78 + 0.001} {
    miss "Q0 is not at the north side of the core"
  }

  # keep-out: no row and no cell within the halo of a macro
  lassign [setting MACRO_PLACE_HALO] halo_x halo_y
  if {$halo_x eq "" || $halo_y eq ""} {
    miss "no macro halo is set"
  } else {
    set keep_outs {}
    foreach inst $macros {
      set box [$inst getBBox]
      lappend keep_outs [list \
        [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    }
    set intruders 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      foreach k $keep_outs {
        lassign $k x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          incr intruders
        }
      }
    }
    # cells count once they are legalized, since global placement may spill into a halo
    set row_origin [[lindex [$block getRows] 0] getOrigin]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set legal 1
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isCore] && ([lindex [$inst getLocation] 1] - [lindex $row_origin 1]) % $row_height} {
        set legal 0
        break
      }
    }
    if {$legal} {
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach k $keep_outs {
          lassign $k x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
          }
        }
      }
    }
    if {$intruders} {
      miss "$intruders rows or cells lie within the $halo_x by $halo_y um macro halo"
    } else {
      pass "no row [expr {$legal ? "or cell " : ""}]within the $halo_x by $halo_y um macro halo"
    }
  }
}

# pins: word bus mid south in the front end's order, the rest at the east end of the north edge
set east_limit [expr {[llength $macros] ? [[lindex $macros 0] getBBox] : ""}]
set west_of_group [expr {$east_limit ne "" ? [$east_limit xMax] : [$core xMin]}]
set south_order {}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    miss "port $name has no pin"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$layer ni $pin_layers} {
    miss "port $name on $layer, not on [join $pin_layers { or }]"
    incr misplaced
  }
  if {$name in $word_bus} {
    if {[$box yMin] != [$die yMin]} {
      miss "word bus port $name is not on the south edge"
      incr misplaced
    }
    if {abs($x - ([$die xMin] + [$die xMax]) / 2) > 0.1 * [$die dx]} {
      miss "word bus port $name is not in the middle of the south edge"
      incr misplaced
    }
    lappend south_order [list $x $name]
  } else {
    if {[$box yMax] != [$die yMax]} {
      miss "port $name is not on the north edge"
      incr misplaced
    } elseif {$x <= $west_of_group} {
      miss "port $name lies over the SRAMs, west of the east column"
      incr misplaced
    }
  }
}
set found_order [lmap entry [lsort -integer -index 0 $south_order] {lindex $entry 1}]
if {$found_order ne $word_bus} {
  miss "word bus order west to east is [join $found_order { }]"
} elseif {!$misplaced} {
  pass "word bus mid south in the front end's order, all other ports at the east end of the north edge, on [join $pin_layers { and }]"
}

# routing layers
if {[setting MAX_ROUTING_LAYER] eq $top_layer} {
  pass "signals route up to $top_layer"
} else {
  miss "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], the plan stops at $top_layer"
}
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          miss "supply pin [$bterm getName] on [[$box getTechLayer] getName], not on TopMetal1"
        }
      } elseif {$level > $top_level} {
        incr high
      }
    }
  }
}
if {$high} {
  miss "$high signal nets or pins above $top_layer"
}

# scan: chains, their clocks and their ends
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set through [expr {[regexp {lgcp} [[$inst getMaster] getName]] ? "CLK" : ""}]
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && ($through eq "" || [[$input getMTerm] getName] eq $through)} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}
# the scan data pins and ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_count [setting SCAN_CHAINS]
set chain_clocks [setting SCAN_CLOCKS]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
set unscanned 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]]} {
    incr unscanned
  }
}
if {$unscanned} {
  miss "$unscanned flops or latches are not scan flops"
}

set ports [llength [lsearch -all [lmap b [$block getBTerms] {$b getName}] {scan_in*}]]
if {$chain_count ne $ports || [llength $chain_clocks] != $chain_count} {
  miss "SCAN_CHAINS is $chain_count, SCAN_CLOCKS names [llength $chain_clocks] clocks, and there are $ports scan inputs"
}
set broken 0
for {set chain 0} {$chain < $ports} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set loads [scan_loads [$port getNet]]
  set length 0
  set last ""
  set domains {}
  while {1} {
    if {[llength $loads] != 1} {
      miss "chain $chain branches or stops after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}] ([llength $loads] scan loads)"
      incr broken
      break
    }
    lassign [lindex $loads 0] kind what
    if {$kind eq "port"} {
      if {$what ne "scan_out\[$chain\]"} {
        miss "chain $chain ends on $what"
        incr broken
      }
      break
    }
    set name [$what getName]
    if {[dict get $scan_flops $name]} {
      miss "flop $name is on two chains"
      incr broken
      break
    }
    dict set scan_flops $name 1
    dict set domains [clock_port [$what findITerm CLK]] 1
    incr length
    set last $what
    set loads [scan_loads [[$what findITerm Q] getNet]]
  }
  if {$length && [dict keys $domains] ne [list $clock]} {
    miss "chain $chain runs through flops on [dict keys $domains], the plan has only $clock"
    incr broken
  }
  if {$last ne "" && [regexp {stage1} [$last getName]]} {
    miss "chain $chain ends on the synchronizer stage [$last getName]"
    incr broken
  }
  puts "     chain $chain: $length flops on $clock"
}
set left [llength [lsearch -all [dict values $scan_flops] 0]]
if {$left} {
  miss "$left scan flops are on no chain"
} elseif {!$broken && !$unscanned} {
  pass "$ports chains, each on its own clock, every flop on one, none ending on a synchronizer's first stage"
}

if {[llength $misses]} {
  puts "check_floorplan: FAIL, [llength $misses] misses"
  exit 1
}
puts "check_floorplan: PASS"
