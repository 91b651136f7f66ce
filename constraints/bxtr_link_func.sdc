# clocks
create_clock -name clk_port -period 16.666 [get_ports clk_port]
set_clock_uncertainty -setup 0.5 [get_clocks clk_port]
set_clock_uncertainty -hold 0.05 [get_clocks clk_port]

create_clock -name rx_wclk -period 18.823 [get_ports rx_wclk]
set_clock_uncertainty -setup 0.565 [get_clocks rx_wclk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_wclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode is 0 in the functional mode
set_case_analysis 0 [get_ports test_mode]
# Sign-off holds scan_en at 0. The flow leaves it free, so that the scan
# paths are timed and get their hold repair at the functional clocks.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# The partition's timing views leave the clock pins undriven, or the model
# would count the driver's delay into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(BLOCK_ABSTRACT)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_port rx_wclk}]
}
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk_port]
set word_clock [at_mean_arrival rx_wclk]

# word bus
# the top's ln* pins arrive 8.5 ns after rx_wclk, and its port buffer and
# the short wire down to this edge add up to 0.5 ns
set word_bus [get_ports {wd_valid wd_err wd_k[*] wd_data[*]}]
set_input_delay {*}$word_clock -max 9.0 $word_bus
set_input_delay {*}$word_clock -min 0.0 $word_bus

# handoff and configuration
# The top launches these on clk_core edges that fall at the falling edge of
# clk_port and captures the outputs at the clk_core edge after a rising edge,
# so each direction has one clk_core period (8.333 ns). Both ends are
# registers at this partition's pin group, while the top crosses up to about
# 1 mm between a pin group and its arbiter, so the top takes 5.0 ns and the
# partition 3.333 ns. Hold is against the clk_core edge that coincides with a
# rising edge of clk_port.
set top_inputs [get_ports {dq_pop_toggle cfg_toggle cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$port_clock -clock_fall -max 5.0 $top_inputs
set_input_delay {*}$port_clock -min 0.0 -add_delay $top_inputs

set top_outputs [get_ports {dq_toggle dq_first dq_more dq_data[*] cfg_ack_toggle cfg_rdata[*] evt_irq}]
set_output_delay {*}$port_clock -clock_fall -max 5.0 $top_outputs
set_output_delay {*}$port_clock -min 0.0 -add_delay $top_outputs

# resets, released by the top on their own clocks, 40% of the period each
set_input_delay {*}$port_clock -max 6.666 [get_ports rst_n]
set_input_delay {*}$port_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$word_clock -max 7.529 [get_ports rx_rst_n]
set_input_delay {*}$word_clock -min 0.0 [get_ports rx_rst_n]

# scan, 40% of the period each, scan_en on both clocks
set_input_delay {*}$port_clock -max 6.666 [get_ports scan_en]
set_input_delay {*}$port_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$word_clock -max 7.529 -add_delay [get_ports scan_en]
set_input_delay {*}$word_clock -min 0.0 -add_delay [get_ports scan_en]

set port_chains [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$port_clock -max 6.666 $port_chains
set_input_delay {*}$port_clock -min 0.0 $port_chains
set_input_delay {*}$word_clock -max 7.529 [get_ports {scan_in[2]}]
set_input_delay {*}$word_clock -min 0.0 [get_ports {scan_in[2]}]

set port_chains [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$port_clock -max 6.666 $port_chains
set_output_delay {*}$port_clock -min 0.0 $port_chains
set_output_delay {*}$word_clock -max 7.529 [get_ports {scan_out[2]}]
set_output_delay {*}$word_clock -min 0.0 [get_ports {scan_out[2]}]

# clock domain crossings
# rx_wclk is asynchronous to clk_port. The word FIFO's Gray pointers and
# reset state cross through synchronizers, and its entries are read only
# after the synchronized pointer shows them written. Each crossing is
# bounded at one clk_port period, the shorter of the two, so that every bit
# of a pointer settles within one sampling cycle of either side.
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks rx_wclk] -to [get_clocks clk_port]
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks clk_port] -to [get_clocks rx_wclk]
# no hold relation exists between the two asynchronous clocks
set_false_path -hold -from [get_clocks rx_wclk] -to [get_clocks clk_port]
set_false_path -hold -from [get_clocks clk_port] -to [get_clocks rx_wclk]
