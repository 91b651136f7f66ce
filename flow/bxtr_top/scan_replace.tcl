# Each chained flop becomes its scan twin at the floorplan, so that
# placement sees the larger cells. odb's swapMaster refuses a master with
# other pins, so each flop is rebuilt under its own name. The scan input
# loops back to the flop's own output until the chains are stitched by
# location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set chain_clocks [lsort -unique $::env(SCAN_CLOCKS)]
set enable_net [[$block findBTerm scan_en] getNet]

# flops on a chained clock, except the clock generator's, which make the
# clocks and release the resets
set flops {}
set left_out 0
foreach inst [$block getInsts] {
  if {![dict exists $scan_twin [[$inst getMaster] getName]]} continue
  if {[string match u_clkgen.* [$inst getName]]} {
    incr left_out
    continue
  }
  set clocks [lmap clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] \
    {get_property $clock full_name}]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $chain_clocks} {
    puts "left out of the chains: [$inst getName] on [join $clocks {, }]"
    incr left_out
    continue
  }
  lappend flops $inst
}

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

  set output [$scan_flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
  [$scan_flop findITerm SCE] connect $enable_net
}
puts "scan flops: [llength $flops], flops left out: $left_out"
