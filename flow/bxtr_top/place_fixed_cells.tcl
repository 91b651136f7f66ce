source [file join [file dirname [info script]] pin_registers.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]
source [file join [file dirname [info script]] channel_rows.tcl]
