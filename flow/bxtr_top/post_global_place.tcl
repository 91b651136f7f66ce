source [file join [file dirname [info script]] scan_stitch.tcl]

# channel rows back
set block [ord::get_db_block]
foreach spec $::channel_rows {
  lassign $spec name site x y orient sites spacing
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}
puts "rows restored in the channels between partitions: [llength $::channel_rows]"
