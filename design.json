{
  "top": "beatrice",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/map_mem.sv",
    "rtl/dwell_mem.sv",
    "rtl/obuf_mem.sv",
    "rtl/frame_ctrl.sv",
    "rtl/line_buffer.sv",
    "rtl/rate_estimator.sv",
    "rtl/lane.sv",
    "rtl/window_sums.sv",
    "rtl/quad_config.sv",
    "rtl/quadrant.sv",
    "rtl/frame_seq.sv",
    "rtl/gain_solver.sv",
    "rtl/pix_regs.sv",
    "rtl/ahb_slave.sv",
    "rtl/cfg_bridge.sv",
    "rtl/out_align.sv",
    "rtl/out_buffer.sv",
    "rtl/out_stage.sv",
    "rtl/beatrice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 7.8125, "target_ns": 7.8125},
    {"port": "fab_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "beatrice_tb",
    "files": [
      "model/beatrice_model_pkg.sv",
      "tb/beatrice_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/stream_driver.sv",
      "tb/output_monitor.sv",
      "tb/beatrice_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=dwell",
      "+test=framing",
      "+test=gains",
      "+test=bus"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/beatrice_model_pkg.sv",
  "macros": ["quadrant", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/beatrice.func.sdc"]},
  "goal": {"figure": "bench_frames_per_second", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
