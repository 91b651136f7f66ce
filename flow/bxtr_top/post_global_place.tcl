# C1's output registers to its pin edge once the placer has placed the rest
# as with them under C1 (TABLE_PIN_EDGE = 2, pin_registers.tcl), ahead of
# the scan stitching, which follows their new place
if {$::env(TABLE_PIN_EDGE) == 2} {
  set ::table_after_gpl 1
  source [file join [file dirname [info script]] pin_registers.tcl]
}
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] link_out_buffers.tcl]

# the band's rows back
set block [ord::get_db_block]
foreach spec $::band_rows {
  lassign $spec name site x y orient sites spacing
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}
puts "rows restored above partitions 1 and 2 (and beside and below the partitions): [llength $::band_rows]"

# Without rows below the partitions during global placement, the buffers of
# the south edge's ports were placed in the strip; each goes back beside its
# pin, for the legalizer to place in the rows below the partitions.
if {[info exists ::env(GPL_STRIP_ONLY)] && $::env(GPL_STRIP_ONLY) == 1} {
  set core_bottom [[$block getCoreArea] yMin]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found || $py > $core_bottom} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      $inst setLocation [expr {$px - [[$inst getMaster] getWidth] / 2}] $core_bottom
      incr moved
    }
  }
  puts "south port buffers put back beside their pins: $moved"
}

# The arbiter and export regions hold their registers together during global
# placement only. Their combinational cells belong to no group and were
# placed inside too, and the legalizer found no row for them within its
# reach (DPL-0036) where a region ends at the core's edge or at another
# region.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
puts "placement regions removed after global placement"
