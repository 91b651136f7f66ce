[tasks]
group_any
group_any_nonempty
group_any_low
group_any_netlist
group_any_netlist_low

[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
read_slang bxtr_ctx_home.sv --top bxtr_ctx_home
rename bxtr_ctx_home bxtr_ctx_home_original
copy bxtr_ctx_home_original bxtr_ctx_home_mutant

# The mutants check reads the RTL through opt_reduce -fine, which gives
# free_any a reduction of its own over the whole vector, so its mutant
# changes the group select alone.
group_any_netlist: proc bxtr_ctx_home_mutant
group_any_netlist_low: proc bxtr_ctx_home_mutant
group_any_netlist: opt_expr bxtr_ctx_home_mutant
group_any_netlist_low: opt_expr bxtr_ctx_home_mutant
group_any_netlist: opt_clean bxtr_ctx_home_mutant
group_any_netlist_low: opt_clean bxtr_ctx_home_mutant
group_any_netlist: opt_reduce -fine bxtr_ctx_home_mutant
group_any_netlist_low: opt_reduce -fine bxtr_ctx_home_mutant
group_any_netlist: opt_clean bxtr_ctx_home_mutant
group_any_netlist_low: opt_clean bxtr_ctx_home_mutant

# the reduction of group 15, which reads free_mark[248] at bit 8 of its input
script ctx_home_target.ys
group_any: mutate -mode const1 -module bxtr_ctx_home_mutant -cell group_any_15_0 -port A -portbit 8
group_any_nonempty: mutate -mode const1 -module bxtr_ctx_home_mutant -cell group_any_15_0 -port A -portbit 8
group_any_low: mutate -mode const0 -module bxtr_ctx_home_mutant -cell group_any_15_0 -port A -portbit 8
group_any_netlist: mutate -mode const1 -module bxtr_ctx_home_mutant -cell group_any_15_0 -port A -portbit 8
group_any_netlist_low: mutate -mode const0 -module bxtr_ctx_home_mutant -cell group_any_15_0 -port A -portbit 8

read_slang ctx_home_equiv.sv --top ctx_home_equiv
hierarchy -top ctx_home_equiv
flatten
prep -top ctx_home_equiv
group_any: chformal -remove c:*equal_unless_empty*
group_any_nonempty: chformal -remove c:*equal_where_read*
group_any_low: chformal -remove c:*equal_where_read*

[files]
ctx_home_equiv.sv
ctx_home_target.ys
../../rtl/bxtr_ctx_home.sv
