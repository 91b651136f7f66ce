include = "signoff/bxtr_link.limits.toml"
design = "designs/bxtr_link.json"

# the final layout is the routed base repaired on sign-off's parasitics of
# it (repair), then once more on those of that result (repair2)
[vars]
stage = "repair2"

# port budgets of the partition edge; the top's own budgets are the
# specification's locked ones, and these split them across the edge
[[timing.port]]
name = ["wd_*"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["dq_pop_toggle", "cfg_toggle", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["dq_first", "dq_toggle", "dq_more", "dq_data*", "cfg_ack_toggle", "cfg_rdata*", "evt_irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[files]
synth = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/base/1_2_yosys.v"
odb = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/$stage/6_final.odb"
gds = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/$stage/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bxtr_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bxtr_link_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's memories, which the bench around the partition needs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its resets from the top's reset synchronizers, which hold the test-mode bypass, so the pin is read by nothing and kept only for the specified interface"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# crossings between rx_wclk and clk_port inside the word FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, three stages on the reading side, so a reset's jump of a pointer to 0 is seen only after the other side's fallen alive flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_alive", "u_fifo.write_alive"]
reason = "each side's out-of-reset flag, seen by the other side through two stages of its own clock (the read side's stages reset by rst_n, the write side's without reset), so a reset reaches the other clock only as a synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].entry_word"]
to = ["u_fifo.word_data", "u_fifo.word_err", "u_fifo.word_k", "u_fifo.word_loss"]
reason = "FIFO words, read on clk_port only at addresses below the synchronized write pointer"
