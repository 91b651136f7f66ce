include = "signoff/bxtr_link.limits.toml"
design = "designs/bxtr_link.json"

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
name = ["dq_valid", "dq_toggle", "dq_more", "dq_data*", "cfg_ack_toggle", "cfg_rdata*", "evt_irq"]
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
odb = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/base/6_final.odb"
gds = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bxtr_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bxtr_link_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
