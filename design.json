{
  "top": "jember_warp",
  "files": [
    "rtl/jember_warp.sv",
    "rtl/jw_affine_walk.sv",
    "rtl/jw_apb_regs.sv",
    "rtl/jw_bank_pair.sv",
    "rtl/jw_clock_ctrl.sv",
    "rtl/jw_clock_gate.sv",
    "rtl/jw_config_cdc.sv",
    "rtl/jw_fill_engine.sv",
    "rtl/jw_filter.sv",
    "rtl/jw_head_status.sv",
    "rtl/jw_output.sv",
    "rtl/jw_predictor.sv",
    "rtl/jw_prefix_add.sv",
    "rtl/jw_sram.sv",
    "rtl/jw_stepper.sv",
    "rtl/jw_sync.sv",
    "rtl/jw_tag_array.sv",
    "rtl/jw_weights.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_px",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_px_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jember_warp_tb",
    "files": [
      "tb/jember_warp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=angles",
      "+test=wide",
      "+test=geometry",
      "+test=switch",
      "+test=resets +verilator+rand+reset+2",
      "+test=drain",
      "+test=random_ready +seed=1",
      "+test=random_ready +seed=2",
      "+test=apb",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jw_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_px_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}