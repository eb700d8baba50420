{
  "top": "jd_top",
  "files": [
    "rtl/jd_clock_gate.v",
    "rtl/jd_reset_sync.v",
    "rtl/jd_event_pulse.v",
    "rtl/jd_sram_512x32.v",
    "rtl/jd_sram_512x64.v",
    "rtl/jd_lane.v",
    "rtl/jd_rsqrt.v",
    "rtl/jd_solver.v",
    "rtl/jd_corr.v",
    "rtl/jd_corr_mac.v",
    "rtl/jd_input.v",
    "rtl/jd_output.v",
    "rtl/jd_seq.v",
    "rtl/jd_regs.v",
    "rtl/jd_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jd_tb",
    "files": [
      "tb/jd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=codes",
      "+test=converge",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=registers",
      "+test=framing",
      "+test=params",
      "+test=power_up +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
