{
  "top": "rfe_top",
  "files": [
    "rtl/reset_synchronizer.sv",
    "rtl/reset_stretcher.sv",
    "rtl/reset_view_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/line_timer.sv",
    "rtl/pixel_input.sv",
    "rtl/flat_correction.sv",
    "rtl/resampler.sv",
    "rtl/line_delay.sv",
    "rtl/stitcher.sv",
    "rtl/overlap_correlator.sv",
    "rtl/silhouette_profile.sv",
    "rtl/silhouette_correlator.sv",
    "rtl/peak_servo.sv",
    "rtl/axi_registers.sv",
    "rtl/rfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "aclk",
      "period_ns": 13.888,
      "target_ns": 13.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "rfe_tb",
    "files": [
      "tb/rfe_model.sv",
      "tb/rfe_scene.sv",
      "tb/rfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=converge +seed=2",
      "+test=endlag +seed=3",
      "+test=residual +seed=4",
      "+test=core_reset +seed=5",
      "+test=axi_reset +seed=6",
      "+test=load +seed=7",
      "+test=ordering +seed=8",
      "+test=extremes +seed=9",
      "+test=silhouette +seed=10",
      "+test=silhouette_ramp +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rfe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rfe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
