# The clock wrappers' cells are the test bypass and the clock muxes and
# gates, so buffer removal and resizing must leave them as instantiated.
set wrapper_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.u_(delay|mux|gate)$} [$inst getName]]} {
    lappend wrapper_cells [$inst getName]
  }
}
puts "keeping [llength $wrapper_cells] clock wrapper cells"
set_dont_touch [get_cells $wrapper_cells]
