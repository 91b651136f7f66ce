# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_port and clk_stat
# The divided clocks are created on the test clock muxes after the divider
# flops, because the tree builder fails on a clock created on a flop output.
create_generated_clock -name clk_port -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_clkgen.u_port_mux.u_mux/X]
set_clock_uncertainty -setup 0.5 [get_clocks clk_port]
set_clock_uncertainty -hold 0.05 [get_clocks clk_port]

create_generated_clock -name clk_stat -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_clkgen.u_stat_mux.u_mux/X]
set_clock_uncertainty -setup 1.0 [get_clocks clk_stat]
set_clock_uncertainty -hold 0.05 [get_clocks clk_stat]

# exp_clk, clk_stat forwarded with the export bus
create_generated_clock -name exp_clk -source [get_pins u_clkgen.u_stat_mux.u_mux/X] \
  -divide_by 1 [get_ports exp_clk]
set_clock_uncertainty -setup 1.0 [get_clocks exp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks exp_clk]

# rx_wclk and hclk
create_clock -name rx_wclk -period 18.823 [get_ports rx_wclk]
set_clock_uncertainty -setup 0.565 [get_clocks rx_wclk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_wclk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode is tied low in functional operation, which selects the dividers
# and the rx_wclk and hclk pins at the test clock muxes.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en low as well. The flow leaves it free, so that the
# scan paths are timed and get their hold repair at the functional clocks.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is a constant in both sign-off modes, so its own paths are cut
  # in the flow. Timed at the functional clocks they fail setup into the
  # partitions' scan_en pins, and repair then leaves their neighbours' hold.
  set_false_path -from [get_ports scan_en]
}

# The timer passes clk_core through the test clock muxes despite the select
# held low, so their bypass inputs are cut to leave one clock on each output.
set_disable_timing -from A1 -to X [get_cells {u_clkgen.u_port_mux.u_mux u_clkgen.u_stat_mux.u_mux
  u_clkgen.u_rx_mux.u_mux u_clkgen.u_hclk_mux.u_mux}]

# boundary
# The top's timing views leave the clock pins undriven, or the model would
# count the driver's delay into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(BLOCK_ABSTRACT)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core hclk rx_wclk}]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# word buses
set outside [at_mean_arrival rx_wclk]
set_input_delay {*}$outside -max 8.5 [get_ports ln*]
set_input_delay {*}$outside -min 0.0 [get_ports ln*]

# AHB-Lite
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$outside -max 11.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# export port, against the forwarded clock at its pin
set outside [at_mean_arrival exp_clk]
set export_outputs [get_ports {exp_valid exp_first exp_last exp_data[*]}]
set_output_delay {*}$outside -max 13.0 $export_outputs
set_output_delay {*}$outside -min 0.0 $export_outputs
set_input_delay {*}$outside -max 13.0 [get_ports exp_ready]
set_input_delay {*}$outside -min 0.0 [get_ports exp_ready]

# The forwarded clock also leaves as data of clk_stat, which bounds its own
# pin within the export budget and leaves no unconstrained endpoint.
set outside [at_mean_arrival clk_stat]
set_output_delay {*}$outside -max 13.0 [get_ports exp_clk]
set_output_delay {*}$outside -min 0.0 [get_ports exp_clk]

# test and reset pins, 40% of the clock that they belong to
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3.333 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 3.333 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

set outside [at_mean_arrival rx_wclk]
set_input_delay {*}$outside -max 7.529 [get_ports rx_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rx_rst_n]

# asynchronous resets
# Each reset pin is asserted asynchronously and released through a
# synchronizer in every domain, so its paths are bounded by the shortest
# period that it reaches and have no hold requirement.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 18.823 -ignore_clock_latency -from [get_ports rx_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_n rx_rst_n hresetn}]

# AHB bridge crossings
# Requests and answers cross between hclk and clk_core as held words marked
# by a toggle through a two-stage synchronizer, so each word must settle
# within one clk_core period and has no hold requirement.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# word clock scan chain crossings
# Each partition's third scan chain runs on rx_wclk while its scan pins at
# the top belong to clk_core. The chains only shift in the shift mode, where
# both are clk_core, so here the pins are only bounded to one clk_core period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_wclk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks rx_wclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_wclk]
set_false_path -hold -from [get_clocks rx_wclk] -to [get_clocks clk_core]
