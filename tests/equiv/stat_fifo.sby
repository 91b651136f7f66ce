# The event FIFO of the statistics engine behind the clock generator, with
# evt_valid limited by event_rules. clk_core is free, so any pattern of its
# edges is covered. The statistics macros and the clock buffers of the test
# bypass are cut to free outputs, and the statistics engine's own assertion
# is removed. The clear's index is free, so stat_init_done may rise at any
# clk_stat edge after reset instead of the 512th, which keeps the negative
# case's trace short. room: every event is taken in its first cycle.
# spacing_three: evt_valid may rise 3 cycles apart, which fills the FIFO, so
# it must fail.
[tasks]
room
spacing_three

[options]
mode prove
multiclock on
timeout 600

[engines]
abc pdr

[script]
read_verilog -sv -lib bxtr_sram_2p512x32.sv bxtr_clock_buf.sv
read_slang bxtr_pkg.sv bxtr_reset_sync.sv bxtr_sync.sv bxtr_clock_mux.sv bxtr_clock_gate.sv bxtr_clkgen.sv bxtr_stat.sv sg13g2_mux2_2.sv sg13g2_slgcp_1.sv event_rules.sv stat_fifo_equiv.sv --top stat_fifo_equiv
hierarchy -top stat_fifo_equiv
chformal -remove c:u_stat.*
chformal -assert2assume c:u_rules.*
room: chformal -remove c:rise_spacing_three
spacing_three: chformal -remove c:u_rules.rise_spacing
cutpoint -blackbox
cutpoint w:u_stat.sweep_index
flatten
prep -top stat_fifo_equiv

[files]
sg13g2_mux2_2.sv
sg13g2_slgcp_1.sv
event_rules.sv
stat_fifo_equiv.sv
../../rtl/bxtr_pkg.sv
../../rtl/bxtr_reset_sync.sv
../../rtl/bxtr_sync.sv
../../rtl/bxtr_clock_mux.sv
../../rtl/bxtr_clock_buf.sv
../../rtl/bxtr_clock_gate.sv
../../rtl/bxtr_clkgen.sv
../../rtl/bxtr_stat.sv
../../rtl/bxtr_sram_2p512x32.sv
