{
  "top": "qru",
  "files": [
    "rtl/qru_pkg.sv",
    "rtl/qru_sync.sv",
    "rtl/qru_clock_gate.sv",
    "rtl/qru_clock.sv",
    "rtl/qru_input.sv",
    "rtl/qru_output.sv",
    "rtl/qru_regfile.sv",
    "rtl/qru_angle.sv",
    "rtl/qru_rotator.sv",
    "rtl/qru_sram.sv",
    "rtl/qru_bank.sv",
    "rtl/qru_xbar.sv",
    "rtl/qru_sequencer.sv",
    "rtl/qru.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qru_tb",
    "files": [
      "tb/qru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=same_group",
      "+test=saturation",
      "+test=malformed",
      "+test=backpressure +seed=1",
      "+test=axi +seed=2",
      "+test=core_reset +seed=3",
      "+test=cfg_reset +seed=4",
      "+test=both_resets +seed=5",
      "+test=both_resets +seed=6",
      "+test=core_reset +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qru_model/slice.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/qru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
