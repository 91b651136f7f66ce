{
  "top": "bxtr_top",
  "files": [
    "rtl/bxtr_pkg.sv",
    "rtl/bxtr_ahb.sv",
    "rtl/bxtr_ahb_bridge.sv",
    "rtl/bxtr_arb.sv",
    "rtl/bxtr_clkgen.sv",
    "rtl/bxtr_clock_buf.sv",
    "rtl/bxtr_clock_gate.sv",
    "rtl/bxtr_clock_mux.sv",
    "rtl/bxtr_crc32.sv",
    "rtl/bxtr_ctx.sv",
    "rtl/bxtr_ctx_desc.sv",
    "rtl/bxtr_ctx_free.sv",
    "rtl/bxtr_ctx_home.sv",
    "rtl/bxtr_ctx_init.sv",
    "rtl/bxtr_ctx_queue.sv",
    "rtl/bxtr_ctx_sweep.sv",
    "rtl/bxtr_ctx_tick.sv",
    "rtl/bxtr_delim.sv",
    "rtl/bxtr_desc.sv",
    "rtl/bxtr_export.sv",
    "rtl/bxtr_filter.sv",
    "rtl/bxtr_link.sv",
    "rtl/bxtr_link_regs.sv",
    "rtl/bxtr_queue.sv",
    "rtl/bxtr_regs.sv",
    "rtl/bxtr_reset_sync.sv",
    "rtl/bxtr_sram_1p512x64.sv",
    "rtl/bxtr_sram_2p256x32.sv",
    "rtl/bxtr_sram_2p512x32.sv",
    "rtl/bxtr_stat.sv",
    "rtl/bxtr_sync.sv",
    "rtl/bxtr_top.sv",
    "rtl/bxtr_word_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rx_wclk",
      "period_ns": 18.823,
      "target_ns": 18.823
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bxtr_tb",
    "files": [
      "model/bxtr_ref_pkg.sv",
      "tb/bxtr_tb_pkg.sv",
      "tb/bxtr_word_driver.sv",
      "tb/bxtr_export_monitor.sv",
      "tb/bxtr_ahb_master.sv",
      "tb/bxtr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=review",
      "+test=exportdrop",
      "+test=collide +limit_us=3000",
      "+test=timeout",
      "+test=workload",
      "+test=backlog +seed=4",
      "+test=backlog +seed=5",
      "+test=backlog +seed=6",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bxtr_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "bxtr_link"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bxtr_top/config.mk",
    "sdc": [
      "constraints/bxtr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retire_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
