# Every flop becomes its scan twin with the enable on scan_en. The scan data
# inputs stay open until the chains are stitched after global placement.
# odb's swapMaster refuses masters with other pins, so each flop is rebuilt.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_en is missing or drives nothing"
}
set enable_net [$enable_port getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set count 0
foreach flop $flops {
  set name [$flop getName]
  set twin [$db findMaster [dict get $scan_twin [[$flop getMaster] getName]]]

  set pins {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
  }

  $flop rename "${name}_replaced"
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $flop
  [$scan_flop findITerm SCE] connect $enable_net
  incr count
}

set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isCore] && [regexp {^sg13g2_(df|dl[hl]|sdfbb)} $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
if {[llength $others]} {
  error "storage cells without a scan twin: [join $others {, }]"
}
puts "scan_replace: $count flops replaced by scan flops"
