# clk_core, the 25 MHz shift clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# exp_clk, here clk_core through the test clock mux, forwarded with the export bus
create_generated_clock -name exp_clk -source [get_ports clk_core] -divide_by 1 [get_ports exp_clk]
set_clock_uncertainty -setup 1.2 [get_clocks exp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks exp_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode selects clk_core through the matched bypass cells for every
# divided and asynchronous clock and takes each reset straight from its pin.
set_case_analysis 1 [get_ports test_mode]

# scan_en holds the chains in shift, the SRAMs disabled and the clock gates open
set_case_analysis 1 [get_ports scan_en]

# The timer passes the divider outputs and the rx_wclk and hclk pins through
# the test clock muxes despite the select held high, so their functional
# inputs are cut to leave clk_core alone on each output.
set_disable_timing -from A0 -to X [get_cells {u_clkgen.u_port_mux.u_mux u_clkgen.u_stat_mux.u_mux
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

# every port at 40% of the shift clock, rx_wclk and hclk too, since the
# test clock muxes leave them without a load in this mode
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {rx_wclk hclk rst_n rx_rst_n hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*]
  hready ln* test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[*]}]
set_input_delay {*}$outside -max 16.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 16.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# export port, against the forwarded clock at its pin
set outside [at_mean_arrival exp_clk]
set export_outputs [get_ports {exp_valid exp_first exp_last exp_data[*]}]
set_output_delay {*}$outside -max 16.0 $export_outputs
set_output_delay {*}$outside -min 0.0 $export_outputs
set_input_delay {*}$outside -max 16.0 [get_ports exp_ready]
set_input_delay {*}$outside -min 0.0 [get_ports exp_ready]

# The forwarded clock also leaves as data of clk_core, which bounds its own
# pin within the port budget and leaves no unconstrained endpoint.
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 16.0 [get_ports exp_clk]
set_output_delay {*}$outside -min 0.0 [get_ports exp_clk]

# asynchronous resets
# Each reset pin is asserted asynchronously and, in this mode, reaches every
# flop of its domains straight from the pin, so its paths are bounded by the
# shift period and have no hold requirement.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n rx_rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n rx_rst_n hresetn}]
