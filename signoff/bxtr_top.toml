include = "signoff/bxtr_top.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_port", "clk_stat", "exp_clk"]]

[files]
synth = "build/bxtr_top/results/ihp-sg13g2/bxtr_top/base/1_2_yosys.v"
odb = "build/bxtr_top/results/ihp-sg13g2/bxtr_top/base/6_final.odb"
gds = "build/bxtr_top/results/ihp-sg13g2/bxtr_top/base/6_final.gds"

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
lef = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/base/bxtr_link.lef"
gds = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/base/6_final.gds"
lib = { slow = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/base/bxtr_link_slow.lib", fast = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/base/bxtr_link_fast.lib", typical = "build/bxtr_link/results/ihp-sg13g2/bxtr_link/base/bxtr_link_typ.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
