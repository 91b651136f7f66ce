# event_rules on the context engine, for any evt_ready, descriptor stream and
# register setting. The table macros, the home vector, the tick counter and
# the table clear are cut to free outputs, which only widens what the engine
# can see. The engine's own assertions are removed, since some of them read
# the table data. spacing_five asks for rises 5 cycles apart and must fail.
[tasks]
rules
spacing_five

[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
read_verilog -sv -lib bxtr_sram_1p512x64.sv
read_slang bxtr_pkg.sv bxtr_ctx.sv bxtr_ctx_desc.sv bxtr_ctx_free.sv bxtr_ctx_home.sv bxtr_ctx_init.sv bxtr_ctx_queue.sv bxtr_ctx_sweep.sv bxtr_ctx_tick.sv event_rules.sv ctx_event_equiv.sv --top ctx_event_equiv --blackboxed-module bxtr_ctx_home --blackboxed-module bxtr_ctx_tick --blackboxed-module bxtr_ctx_init
hierarchy -top ctx_event_equiv
chformal -remove c:u_ctx.*
rules: chformal -remove c:rise_spacing_five
spacing_five: chformal -remove c:u_rules.* c:fields_loaded
cutpoint -blackbox
flatten
prep -top ctx_event_equiv

[files]
event_rules.sv
ctx_event_equiv.sv
../../rtl/bxtr_pkg.sv
../../rtl/bxtr_ctx.sv
../../rtl/bxtr_ctx_desc.sv
../../rtl/bxtr_ctx_free.sv
../../rtl/bxtr_ctx_home.sv
../../rtl/bxtr_ctx_init.sv
../../rtl/bxtr_ctx_queue.sv
../../rtl/bxtr_ctx_sweep.sv
../../rtl/bxtr_ctx_tick.sv
../../rtl/bxtr_sram_1p512x64.sv
