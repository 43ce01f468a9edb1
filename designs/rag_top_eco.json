{
  "top": "rag_top",
  "files": [
    "build/eco/rtl/common/rag_clock_gate.sv",
    "build/eco/rtl/common/rag_clock_gate_scan.sv",
    "build/eco/rtl/common/rag_clock_mux.sv",
    "build/eco/rtl/common/rag_reset_sync.sv",
    "build/eco/rtl/common/rag_sram_2p.sv",
    "build/eco/rtl/common/rag_sync.sv",
    "build/eco/rtl/node/node_buffer.sv",
    "build/eco/rtl/node/node_crc.sv",
    "build/eco/rtl/node/node_deframer.sv",
    "build/eco/rtl/node/node_descrambler.sv",
    "build/eco/rtl/node/node_farrow.sv",
    "build/eco/rtl/node/node_gain.sv",
    "build/eco/rtl/node/node_horner.sv",
    "build/eco/rtl/node/node_loop.sv",
    "build/eco/rtl/node/node_unpack.sv",
    "build/eco/rtl/node/rag_node.sv",
    "build/eco/rtl/top/rag_ahb.sv",
    "build/eco/rtl/top/rag_arbiter.sv",
    "build/eco/rtl/top/rag_cdc.sv",
    "build/eco/rtl/top/rag_framer.sv",
    "build/eco/rtl/top/rag_hub_time.sv",
    "build/eco/rtl/top/rag_out_fifo.sv",
    "build/eco/rtl/top/rag_scan_ctrl.sv",
    "build/eco/rtl/top/rag_status.sv",
    "build/eco/rtl/top/rag_sum.sv",
    "build/eco/rtl/top/rag_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "hclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "test_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rag_tb",
    "files": [
      "tb/rag_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_hclk",
      "+test=disable",
      "+test=faults",
      "+test=join",
      "+test=ready",
      "+test=skew",
      "+test=lower",
      "+test=upper",
      "+test=wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rag_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "rag_node"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rag_top/config.mk",
    "sdc": [
      "constraints/rag_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
