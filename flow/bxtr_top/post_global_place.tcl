source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] link_out_buffers.tcl]

# the band's rows back
set block [ord::get_db_block]
foreach spec $::band_rows {
  lassign $spec name site x y orient sites spacing
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}
puts "rows restored above partitions 1 and 2: [llength $::band_rows]"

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
