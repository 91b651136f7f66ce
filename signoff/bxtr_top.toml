include = "signoff/bxtr_top.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_port", "clk_stat", "exp_clk"]]

# the partition's views come from its final repaired database (repair2), and the
# top's layout from the flow variant named by top: the routed base repaired
# on sign-off's parasitics of it (repair), then once more on those of that
# result (repair2), then the last repair on those of that one (repair3)
[vars]
link = "repair2"
top = "repair3"

[files]
# the synthesized netlist is the flow's own (base); the variants after
# routing start from its layout
synth = "build/bxtr_top/results/ihp-sg13g2/bxtr_top/base/1_2_yosys.v"
odb = "build/bxtr_top/results/ihp-sg13g2/bxtr_top/$top/6_final.odb"
gds = "build/bxtr_top/results/ihp-sg13g2/bxtr_top/$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bxtr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bxtr_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "bxtr_link"
lef = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/$link/bxtr_link.lef"
gds = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/$link/6_final.gds"
lib = { slow = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/$link/bxtr_link_slow.lib", fast = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/$link/bxtr_link_fast.lib", typical = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/$link/bxtr_link_typ.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# crossings between unrelated clocks: hclk, rx_wclk and the clk_core family
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_bridge.request", "u_ahb.u_regs.core_ack", "u_ahb.u_regs.core_busy", "u_ahb.u_regs.core_irq"]
reason = "bridge handshake toggles and the interrupt level, two stages on the receiving side"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_bridge.request_addr", "u_ahb.u_bridge.request_write", "u_ahb.u_bridge.request_wdata"]
to = ["u_ahb.u_regs.word_addr", "u_ahb.u_regs.cfg_write", "u_ahb.u_regs.cfg_wdata"]
reason = "a transfer's address, direction and data are held in hclk until clk_core has seen the request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_regs.core_rdata"]
to = ["u_ahb.u_bridge.hrdata"]
reason = "read data is held in clk_core until hclk has seen the acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkgen.u_core_reset.stage1", "u_clkgen.u_core_reset.stage2", "u_clkgen.u_port_reset.stage1", "u_clkgen.u_port_reset.stage2", "u_clkgen.u_stat_reset.stage1", "u_clkgen.u_stat_reset.stage2", "u_clkgen.u_rx_reset.stage1", "u_clkgen.u_rx_reset.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through two stages in each clk_core domain, and in rx_wclk, whose word FIFO write side the core reset clears too"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_clkgen.u_rx_reset.stage1", "u_clkgen.u_rx_reset.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through two rx_wclk stages"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clkgen.u_hclk_reset.stage1", "u_clkgen.u_hclk_reset.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through two hclk stages"

[[crossing]]
scheme = "reset"
from = ["u_clkgen.u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset clears the bridge's view of the core at once, so a transfer waiting when rst_n falls ends with ERROR"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_link*.scan_out", "u_ahb.u_bridge.*"]
to = ["u_link*.scan_in", "scan_out"]
reason = "scan data moves only in the shift mode, where every clock is clk_core, and scan_en holds it in the functional mode; the stitching ends the hclk chain on a bridge flop with a reset, which placement chooses (hrdata[8] on top-route-3, the second stage of the core request synchronizer on top-route-4)"

[[coverage.exclude]]
module = "bxtr_ahb_bridge"
text = ["default: begin"]
reason = "the state register holds one of its six codes, and no input leads to the other two"

[[coverage.exclude]]
module = "bxtr_regs"
text = ["default: begin"]
reason = "the state register holds one of its five codes, and no input leads to the other three"

[[coverage.exclude]]
module = "bxtr_stat"
text = ["updated.frames = frames_sum[32]", "updated.words = words_sum[32]", "updated.out_of_order = out_of_order_sum[16]"]
reason = "FRAMES and WORDS saturate only after 2^32 frames or words of one exchange and OUT_OF_ORDER after 2^16 frames, far beyond any bench run"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "registers are 32-bit words reached by word-aligned transfers, and a transfer is taken on htrans[1] alone, since NONSEQ and SEQ are served alike"
