{
  "top": "bhs_slice",
  "files": [
    "rtl/bhs_pkg.sv",
    "rtl/bhs_clock_gate.sv",
    "rtl/bhs_coef_fetch.sv",
    "rtl/bhs_config.sv",
    "rtl/bhs_delay_line.sv",
    "rtl/bhs_dwell.sv",
    "rtl/bhs_fir.sv",
    "rtl/bhs_ingress.sv",
    "rtl/bhs_lane.sv",
    "rtl/bhs_plan_store.sv",
    "rtl/bhs_reset_sync.sv",
    "rtl/bhs_router.sv",
    "rtl/bhs_slice.sv",
    "rtl/bhs_sram_coef.sv",
    "rtl/bhs_sram_delay.sv",
    "rtl/bhs_sram_plan.sv",
    "rtl/bhs_sync.sv",
    "rtl/bhs_time_sync.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "clk_ref",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ref_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "bhs_slice_tb",
    "files": [
      "tb/bhs_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=delays",
      "+test=epochs",
      "+test=filter",
      "+test=config",
      "+test=resets",
      "+test=random",
      "+test=gating",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bhs_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bhs_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
