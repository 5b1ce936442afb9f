{
  "top": "beatrice",
  "files": [
    "build/derivative/src/rtl/sync_2ff.sv",
    "build/derivative/src/rtl/reset_sync.sv",
    "build/derivative/src/rtl/clock_gate.sv",
    "build/derivative/src/rtl/map_mem.sv",
    "build/derivative/src/rtl/dwell_mem.sv",
    "build/derivative/src/rtl/obuf_mem.sv",
    "build/derivative/src/rtl/frame_ctrl.sv",
    "build/derivative/src/rtl/line_buffer.sv",
    "build/derivative/src/rtl/rate_estimator.sv",
    "build/derivative/src/rtl/lane.sv",
    "build/derivative/src/rtl/window_sums.sv",
    "build/derivative/src/rtl/quad_config.sv",
    "build/derivative/src/rtl/quadrant.sv",
    "build/derivative/src/rtl/frame_seq.sv",
    "build/derivative/src/rtl/gain_solver.sv",
    "build/derivative/src/rtl/pix_regs.sv",
    "build/derivative/src/rtl/ahb_slave.sv",
    "build/derivative/src/rtl/cfg_bridge.sv",
    "build/derivative/src/rtl/out_align.sv",
    "build/derivative/src/rtl/out_buffer.sv",
    "build/derivative/src/rtl/out_stage.sv",
    "build/derivative/src/rtl/beatrice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beatrice_tb",
    "files": [
      "build/derivative/src/model/beatrice_model_pkg.sv",
      "build/derivative/src/tb/beatrice_tb_pkg.sv",
      "build/derivative/src/tb/ahb_master.sv",
      "build/derivative/src/tb/stream_driver.sv",
      "build/derivative/src/tb/output_monitor.sv",
      "build/derivative/src/tb/beatrice_tb.sv"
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
  "model": "build/derivative/src/model/beatrice_model_pkg.sv",
  "macros": [
    "quadrant",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/beatrice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frames_per_second",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
