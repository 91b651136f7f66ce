# Layer parasitics for the top's estimates: the platform's correlation,
# with Metal4, Metal5 and the signal wire average taken from the extraction
# that sign-off runs. A least-squares fit of 527 routed nets of
# top-route-7 (two to four pins, 150 um or more of wire) against the
# nominal extraction gave 0.157, 0.178, 0.199 and 0.200 fF/um on Metal2 to
# Metal5 (median error 11%), where the platform has 0.169, 0.183, 0.166
# and 0.086: the top runs 49% of its wire on Metal5, the only horizontal
# layer over its SRAMs, so its global route read each such net at half its
# capacitance. The signal average is the fit weighted by the top's wire on
# each layer. Resistances stay the platform's.
# The fit applies where TOP_RC_FIT is 1 (the flow's default; runs/top-route.rst,
# top-route-8, -10 and -14).
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TOP_RC_FIT)] && $::env(TOP_RC_FIT) == 1} {
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.99E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.00E-04
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.92E-04
}
