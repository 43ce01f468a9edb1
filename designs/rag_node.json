{
  "top": "rag_node",
  "files": [
    "rtl/common/rag_clock_gate.sv",
    "rtl/common/rag_clock_gate_scan.sv",
    "rtl/common/rag_clock_mux.sv",
    "rtl/common/rag_mbist.sv",
    "rtl/common/rag_reset_sync.sv",
    "rtl/common/rag_sram_2p.sv",
    "rtl/common/rag_sync.sv",
    "rtl/node/node_buffer.sv",
    "rtl/node/node_crc.sv",
    "rtl/node/node_deframer.sv",
    "rtl/node/node_descrambler.sv",
    "rtl/node/node_farrow.sv",
    "rtl/node/node_gain.sv",
    "rtl/node/node_horner.sv",
    "rtl/node/node_loop.sv",
    "rtl/node/node_unpack.sv",
    "rtl/node/rag_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rag_tb",
    "files": [
      "rtl/top/rag_ahb.sv",
      "rtl/top/rag_arbiter.sv",
      "rtl/top/rag_cdc.sv",
      "rtl/top/rag_framer.sv",
      "rtl/top/rag_hub_time.sv",
      "rtl/top/rag_out_fifo.sv",
      "rtl/top/rag_scan_ctrl.sv",
      "rtl/top/rag_status.sv",
      "rtl/top/rag_sum.sv",
      "rtl/top/rag_top.sv",
      "tb/rag_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_node0",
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
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rag_node/config.mk",
    "sdc": [
      "constraints/rag_node.flow.sdc"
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
