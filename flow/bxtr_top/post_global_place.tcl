source [file join [file dirname [info script]] scan_stitch.tcl]

# the band's rows back
set block [ord::get_db_block]
foreach spec $::band_rows {
  lassign $spec name site x y orient sites spacing
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}
puts "rows restored above partitions 1 and 2: [llength $::band_rows]"
