{
  "top": "luffing_pmi",
  "files": [
    "rtl/luffing_pmi.sv",
    "rtl/pmi_channel_store.sv",
    "rtl/pmi_clock_gate.sv",
    "rtl/pmi_codeword.sv",
    "rtl/pmi_ingress.sv",
    "rtl/pmi_lane.sv",
    "rtl/pmi_lane_column.sv",
    "rtl/pmi_lane_rotator.sv",
    "rtl/pmi_reducer.sv",
    "rtl/pmi_reducer_accumulators.sv",
    "rtl/pmi_reducer_control.sv",
    "rtl/pmi_reducer_holding.sv",
    "rtl/pmi_reducer_levels.sv",
    "rtl/pmi_reducer_maximum.sv",
    "rtl/pmi_reducer_report.sv",
    "rtl/pmi_reducer_sum.sv",
    "rtl/pmi_regs.sv",
    "rtl/pmi_reset_sync.sv",
    "rtl/pmi_sinr.sv",
    "rtl/pmi_sinr_log2.sv",
    "rtl/pmi_sinr_square.sv",
    "rtl/pmi_sram_256x128.sv",
    "rtl/pmi_sram_256x32.sv",
    "rtl/pmi_store_rsqrt.sv",
    "rtl/pmi_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "ctrl_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "luffing_pmi_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/luffing_pmi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=resets",
      "+test=backpressure",
      "+test=registers",
      "+test=commits",
      "+test=framing",
      "+test=corners",
      "+test=codebooks",
      "+test=counters",
      "+test=probes",
      "+test=throughput"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pmi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/luffing_pmi_func.sdc",
      "constraints/luffing_pmi_shift.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
