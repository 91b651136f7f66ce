set flow [file dirname [info script]]
source $flow/band.tcl
source $flow/../common/scan_stitch.tcl
