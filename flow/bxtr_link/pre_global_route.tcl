# before global routing: antenna diodes on the block's inputs and the SRAMs'
# (input_diodes.tcl says why), then the clock nets' routing rule
source [file join [file dirname [info script]] .. common input_diodes.tcl]
bxtr_port_input_diodes
bxtr_sram_input_diodes $::env(SRAM_DIODE_HALO)
global_connect
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] .. common clock_rules.tcl]
