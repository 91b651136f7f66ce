{
  "top": "bxtr_link",
  "files": [
    "rtl/bxtr_pkg.sv",
    "rtl/bxtr_sync.sv",
    "rtl/bxtr_clock_gate.sv",
    "rtl/bxtr_sram_2p256x32.sv",
    "rtl/bxtr_word_fifo.sv",
    "rtl/bxtr_delim.sv",
    "rtl/bxtr_crc32.sv",
    "rtl/bxtr_filter.sv",
    "rtl/bxtr_desc.sv",
    "rtl/bxtr_queue.sv",
    "rtl/bxtr_link_regs.sv",
    "rtl/bxtr_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_port",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "rx_wclk",
      "period_ns": 18.823,
      "target_ns": 18.823
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bxtr_tb",
    "files": [],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bxtr_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bxtr_link/config.mk",
    "sdc": [
      "constraints/bxtr_link_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
