# A bracket in an instance name breaks name matching in the extracted
# parasitics, so the scan-out buffers of a routed block take the port name
# without brackets. Nothing is placed or routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_start.odb 6_1_start.sdc

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match {scan_out\[*\]_scan_buffer} $name]} {
    $inst rename [string map {[ _ ] {}} $name]
    incr renamed
  }
}
puts "renamed $renamed scan buffers"
if {$renamed == 0} {
  error "no scan buffer to rename"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
