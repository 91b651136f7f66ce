[tasks]
lemmas
clock_gate
clock_gate_enable

[options]
mode prove
multiclock on
timeout 600
lemmas: depth 4
clock_gate: depth 4

[engines]
lemmas: smtbmc z3
clock_gate: smtbmc z3
clock_gate_enable: abc pdr

[script]
read_slang sg13g2_slgcp_1.sv
read_slang bxtr_sync.sv bxtr_clock_gate.sv bxtr_word_fifo.sv --top bxtr_word_fifo

# state ports for the lemmas
cd bxtr_word_fifo
add -output control_state 93
connect -set control_state write_pointer,write_gray,read_pointer,read_gray,u_write_gray_sync.stage1,u_write_gray_sync.stage2,u_write_gray_sync.g_third.stage3,u_read_gray_sync.stage1,u_read_gray_sync.stage2,u_read_gray_sync.g_third.stage3,write_alive,read_alive,u_write_alive_sync.stage1,u_write_alive_sync.stage2,input_valid,loss_pending,input_word
add -output read_alive_state 2
connect -set read_alive_state u_read_alive_sync.stage1,u_read_alive_sync.stage2
add -output entry_state 608
connect -set entry_state g_entry[15].entry_word,g_entry[14].entry_word,g_entry[13].entry_word,g_entry[12].entry_word,g_entry[11].entry_word,g_entry[10].entry_word,g_entry[9].entry_word,g_entry[8].entry_word,g_entry[7].entry_word,g_entry[6].entry_word,g_entry[5].entry_word,g_entry[4].entry_word,g_entry[3].entry_word,g_entry[2].entry_word,g_entry[1].entry_word,g_entry[0].entry_word
add -output write_state 1
connect -set write_state write
cd ..

# mutants
rename bxtr_word_fifo bxtr_word_fifo_original
copy bxtr_word_fifo_original bxtr_word_fifo_mutant
clock_gate: mutate -mode inv -module bxtr_word_fifo_mutant -cell g_entry[15].u_gate.u_gate -port CLK -portbit 0
clock_gate_enable: mutate -mode inv -module bxtr_word_fifo_mutant -cell g_entry[0].u_gate.u_gate -port GATE -portbit 0

read_slang bxtr_reset_sync.sv word_fifo_equiv.sv --top word_fifo_equiv
hierarchy -top word_fifo_equiv
flatten
prep -top word_fifo_equiv

# The lemmas on the original are proved once, in a task of their own, and the other
# tasks take them as assumptions. That task drops the mutated copy with opt_clean before
# clk2fflogic marks every wire to be kept, which makes its proof about four times as fast.
lemmas: chformal -remove c:*pair_* c:outputs_equal c:power_up_entries
lemmas: opt_clean
clock_gate: chformal -assert2assume c:*lemma_*
clock_gate_enable: chformal -assert2assume c:*lemma_*

# The negative case checks the outputs alone, since the pair lemmas fail on any mutant that
# changes the state.
clock_gate_enable: chformal -remove c:*pair_*

[files]
sg13g2_slgcp_1.sv
word_fifo_equiv.sv
../../rtl/bxtr_sync.sv
../../rtl/bxtr_clock_gate.sv
../../rtl/bxtr_word_fifo.sv
../../rtl/bxtr_reset_sync.sv
