# One timing view per session, for the corner in CORNERS: with several corners
# loaded, every view takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# the clock pins stay undriven, or the model counts the driver into every arc
set ::env(BLOCK_ABSTRACT) 1
set ::clock_tree_built 1
source $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

# The obstructions span the block's whole outline, so that the top's routing
# does not follow the edge of each new routing of the block.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format "RECT  0 0 %.3f %.3f ;" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set file [open $lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "no obstruction section in $lef"
}
set section [string range $text $start $end]
regsub -all {RECT[^;]*;} $section $outline section
set text [string replace $text $start $end $section]
set file [open $lef w]
puts -nonewline $file $text
close $file
