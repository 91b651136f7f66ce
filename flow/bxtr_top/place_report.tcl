source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# the functional mode as sign-off reads it
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
set report $::env(REPORTS_DIR)/3_3_place_timing.rpt
set clocks {clk_core clk_port clk_stat exp_clk rx_wclk hclk}

# worst setup and hold path of each clock at the slow corner
proc clock_summary {title} {
  set out [open $::report a]
  puts $out "== $title"
  foreach clock $::clocks {
    foreach delay {max min} {
      set paths [find_timing_paths -to [get_clocks $clock] -path_delay $delay -corner slow \
        -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      puts $out [format "%-9s %-3s slack %8.3f  %s -> %s" $clock $delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $out
}
close [open $report w]

# The next stage's buffering and sizing, and then a setup repair, run here in
# this session only, so that unbuffered nets do not hide the paths and the
# paths that remain after repair point at the logic.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
estimate_parasitics -placement
clock_summary "after repair_design"

repair_timing_helper -setup
estimate_parasitics -placement
clock_summary "after repair_timing -setup"

foreach clock $clocks {
  report_checks -to [get_clocks $clock] -path_delay max -corner slow -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $report
}

# table read, from the C0 and C1 clock pins through their outputs
report_checks -from [get_pins {u_ctx.u_c0.u_macro/A_CLK u_ctx.u_c1.u_macro/A_CLK}] \
  -path_delay max -corner slow -group_path_count 4 -format end >> $report
report_checks -from [get_pins {u_ctx.u_c0.u_macro/A_CLK u_ctx.u_c1.u_macro/A_CLK}] \
  -path_delay max -corner slow -format full -fields {fanout cap slew} -digits 3 >> $report

report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area >> $report

# congestion from a trial global route
source $::env(FASTROUTE_TCL)
global_route -verbose -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/3_3_place_congestion.rpt

# layout picture
save_image -resolution 3 $::env(REPORTS_DIR)/3_3_place.png
