# The mutant of the free list in which a pop leaves second_valid as it is
# (run.sh writes it from the RTL, with the pop branch's second_valid line
# taken out). proof: equal outputs as the engine drives the free list.
# pop_in_refill: a pop also while a refill is pending, which the engine
# never makes; the two then differ.
[tasks]
proof
pop_in_refill

[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
read_slang bxtr_pkg.sv bxtr_ctx_free.sv bxtr_ctx_free_mutant.sv ctx_free_equiv.sv --top ctx_free_equiv
prep -top ctx_free_equiv
# the free list's own assertions are the assumptions above
chformal -remove c:*a_pop_valid* c:*a_push_idle* c:*a_refill_expected* c:*a_free_not_live* c:*a_head_in_cellar*
pop_in_refill: chformal -remove c:*pop_ready*

[files]
bxtr_pkg.sv
bxtr_ctx_free.sv
bxtr_ctx_free_mutant.sv
ctx_free_equiv.sv
