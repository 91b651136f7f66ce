# After the floorplan's tie repair: scan flops in, then the SRAMs' tied
# pins share their tie cells (TIE_SHARE = 1).
set post_floorplan_dir [file dirname [info script]]
source [file join $post_floorplan_dir scan_replace.tcl]
if {$::env(TIE_SHARE)} {
  source [file join $post_floorplan_dir tie_share.tcl]
}
