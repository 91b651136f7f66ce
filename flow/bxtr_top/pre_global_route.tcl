source [file join [file dirname [info script]] antenna_diodes.tcl]
source [file join [file dirname [info script]] .. common clock_rules.tcl]
