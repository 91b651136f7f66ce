# clocks
# In the shift mode the top drives both clock pins from clk_core at 25 MHz,
# so the two clocks are one and their paths are timed as synchronous.
create_clock -name clk_port -period 40.0 [get_ports clk_port]
create_clock -name rx_wclk -period 40.0 [get_ports rx_wclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_port rx_wclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_port rx_wclk}]

# Hold between the two clocks takes 0.2 ns more uncertainty in both
# directions, because the top may bring the rx_wclk pin up to 0.2 ns before
# or after the clk_port pin, while both clocks here start at once. Hold
# repair then keeps that margin on the word FIFO's crossings.
set_clock_uncertainty -hold 0.25 -from [get_clocks rx_wclk] -to [get_clocks clk_port]
set_clock_uncertainty -hold 0.25 -from [get_clocks clk_port] -to [get_clocks rx_wclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode and scan_en are held at 1 while the chains shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# The partition's timing views leave the clock pins undriven, or the model
# would count the driver's delay into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(BLOCK_ABSTRACT)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_port rx_wclk}]
}
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival at the registers, 40% of the
# period on either side of the edge
source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk_port]
set word_clock [at_mean_arrival rx_wclk]

# scan chains, 0 and 1 on clk_port and 2 on rx_wclk
set port_chains [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$port_clock -max 16.0 $port_chains
set_input_delay {*}$port_clock -min 0.0 $port_chains
set_input_delay {*}$word_clock -max 16.0 [get_ports {scan_in[2]}]
set_input_delay {*}$word_clock -min 0.0 [get_ports {scan_in[2]}]

set port_chains [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$port_clock -max 16.0 $port_chains
set_output_delay {*}$port_clock -min 0.0 $port_chains
set_output_delay {*}$word_clock -max 16.0 [get_ports {scan_out[2]}]
set_output_delay {*}$word_clock -min 0.0 [get_ports {scan_out[2]}]

# word bus
set word_bus [get_ports {wd_valid wd_err wd_k[*] wd_data[*]}]
set_input_delay {*}$word_clock -max 16.0 $word_bus
set_input_delay {*}$word_clock -min 0.0 $word_bus

# handoff and configuration, on the one test clock
set top_inputs [get_ports {dq_pop_toggle cfg_toggle cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$port_clock -max 16.0 $top_inputs
set_input_delay {*}$port_clock -min 0.0 $top_inputs

set top_outputs [get_ports {dq_toggle dq_first dq_more dq_data[*] cfg_ack_toggle cfg_rdata[*] evt_irq}]
set_output_delay {*}$port_clock -max 16.0 $top_outputs
set_output_delay {*}$port_clock -min 0.0 $top_outputs

# resets
# the tester drives the reset pins on the test clock, which the top passes
# straight through while test_mode is 1
set_input_delay {*}$port_clock -max 16.0 [get_ports rst_n]
set_input_delay {*}$port_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$word_clock -max 16.0 [get_ports rx_rst_n]
set_input_delay {*}$word_clock -min 0.0 [get_ports rx_rst_n]

