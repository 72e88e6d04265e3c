{
  "top": "getxo_ete",
  "files": [
    "rtl/ete_pkg.sv",
    "rtl/ete_clock_gate.sv",
    "rtl/ete_sram_256x32.sv",
    "rtl/ete_sram_256x128.sv",
    "rtl/ete_point_buffer.sv",
    "rtl/ete_ingest.sv",
    "rtl/ete_compact.sv",
    "rtl/ete_fp_norm.sv",
    "rtl/ete_fp_mul.sv",
    "rtl/ete_fp_sub.sv",
    "rtl/ete_divider.sv",
    "rtl/ete_lfsr.sv",
    "rtl/ete_solver_seq.sv",
    "rtl/ete_solver.sv",
    "rtl/ete_lane.sv",
    "rtl/ete_pass_ctrl.sv",
    "rtl/ete_select.sv",
    "rtl/ete_csr.sv",
    "rtl/getxo_ete.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "axil_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "getxo_ete_tb",
    "files": [
      "tb/getxo_ete_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordinary",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=backpressure",
      "+test=window",
      "+test=resets",
      "+test=overflow",
      "+test=registers",
      "+test=interrupts",
      "+test=overflow_interrupts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ete_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "l5/flow/config.mk",
    "sdc": [
      "constraints/getxo_ete_func.sdc"
    ]
  },
  "goal": {
    "figure": "latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
