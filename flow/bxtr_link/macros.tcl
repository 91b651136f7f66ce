# Q0 at the west end of the north side with its pins down, Q1 under it
# mirrored so that its pins face up, and the queue controller between them.
# The band between them opens only to the east, where the 128 prefetch bits
# leave it and the 64 write bits enter, so it is 120 um tall to give those
# nets enough Metal3 and Metal5 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 3.78
set band 120.0

set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend queue [$inst getName]
  }
}
set q0 [lsearch -all -inline $queue *u_q0*]
set q1 [lsearch -all -inline $queue *u_q1*]
if {[llength $queue] != 2 || [llength $q0] != 1 || [llength $q1] != 1} {
  error "expected the queue SRAMs u_q0 and u_q1, found: $queue"
}

set height [expr {[[[$block findInst $q0] getMaster] getHeight] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# both flush with the west core edge, Q0 as high as whole rows allow
set x $core_left
set q0_rows [expr {int(floor(($core_top - $core_bottom - $height) / $row_height))}]
set q0_y [expr {$core_bottom + $q0_rows * $row_height}]
set q1_rows [expr {int(floor(($q0_y - $band - $height - $core_bottom) / $row_height))}]
set q1_y [expr {$core_bottom + $q1_rows * $row_height}]

place_macro -macro_name $q0 -location [list $x $q0_y] -orientation R0 -exact
place_macro -macro_name $q1 -location [list $x $q1_y] -orientation MX -exact
foreach name [list $q0 $q1] {
  [$block findInst $name] setPlacementStatus FIRM
}

