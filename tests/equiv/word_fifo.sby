[tasks]
clock_gate
clock_gate_enable
read_alive_reset
read_alive_stuck

[options]
mode prove
multiclock on
timeout 600
clock_gate: depth 4
read_alive_reset: depth 4

[engines]
clock_gate: smtbmc z3
read_alive_reset: smtbmc z3
clock_gate_enable: abc pdr
read_alive_stuck: abc pdr

[script]
read_slang sg13g2_slgcp_1.sv
read_slang bxtr_sync.sv bxtr_clock_gate.sv bxtr_word_fifo.sv --top bxtr_word_fifo

# state ports for the lemmas
cd bxtr_word_fifo
add -output control_state 83
connect -set control_state write_pointer,write_gray,read_pointer,read_gray,u_write_gray_sync.stage1,u_write_gray_sync.stage2,u_read_gray_sync.stage1,u_read_gray_sync.stage2,write_alive,read_alive,u_write_alive_sync.stage1,u_write_alive_sync.stage2,input_valid,loss_pending,input_word
add -output read_alive_state 2
connect -set read_alive_state u_read_alive_sync.stage1,u_read_alive_sync.stage2
add -output entry_state 608
connect -set entry_state g_entry[15].entry_word,g_entry[14].entry_word,g_entry[13].entry_word,g_entry[12].entry_word,g_entry[11].entry_word,g_entry[10].entry_word,g_entry[9].entry_word,g_entry[8].entry_word,g_entry[7].entry_word,g_entry[6].entry_word,g_entry[5].entry_word,g_entry[4].entry_word,g_entry[3].entry_word,g_entry[2].entry_word,g_entry[1].entry_word,g_entry[0].entry_word
add -output transfer 2
connect -set transfer write,read
cd ..

# mutants
rename bxtr_word_fifo bxtr_word_fifo_original
copy bxtr_word_fifo_original bxtr_word_fifo_mutant
clock_gate: mutate -mode inv -module bxtr_word_fifo_mutant -cell g_entry[15].u_gate.u_gate -port CLK -portbit 0
clock_gate_enable: mutate -mode inv -module bxtr_word_fifo_mutant -cell g_entry[0].u_gate.u_gate -port GATE -portbit 0
read_alive_reset: cd bxtr_word_fifo_mutant
read_alive_reset: connect -port $driver$u_read_alive_sync.stage1 ALOAD 1'1
read_alive_reset: cd ..
read_alive_stuck: mutate -mode const1 -module bxtr_word_fifo_mutant -cell $driver$u_read_alive_sync.stage1 -port Q -portbit 0

read_slang bxtr_reset_sync.sv word_fifo_equiv.sv --top word_fifo_equiv
hierarchy -top word_fifo_equiv
flatten
prep -top word_fifo_equiv

# only the clock gate mutant writes entry 15 at the falling edge
read_alive_reset: chformal -remove c:*pair_entry_15_early*

# The negative cases keep the proved lemmas on the original as assumptions and check the outputs
# alone, since the pair lemmas fail on any mutant that changes the state.
clock_gate_enable: chformal -assert2assume c:*lemma_*
clock_gate_enable: chformal -remove c:*pair_*
read_alive_stuck: chformal -assert2assume c:*lemma_*
read_alive_stuck: chformal -remove c:*pair_*

[files]
sg13g2_slgcp_1.sv
word_fifo_equiv.sv
../../rtl/bxtr_sync.sv
../../rtl/bxtr_clock_gate.sv
../../rtl/bxtr_word_fifo.sv
../../rtl/bxtr_reset_sync.sv
