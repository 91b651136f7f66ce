# The top's floorplan with u_link3 moved 20 um east, which widens its
# channel to u_link2 beyond 40 um.
read_db $::env(AREA_CASE_ODB)
set block [ord::get_db_block]
set inst [$block findInst u_link3]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus $status
write_db $::env(AREA_CASE_OUT)
