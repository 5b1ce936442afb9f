{
  "top": "beatrice",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/map_mem.sv",
    "build/eco/src/rtl/dwell_mem.sv",
    "build/eco/src/rtl/obuf_mem.sv",
    "build/eco/src/rtl/frame_ctrl.sv",
    "build/eco/src/rtl/line_buffer.sv",
    "build/eco/src/rtl/rate_estimator.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/window_sums.sv",
    "build/eco/src/rtl/quad_config.sv",
    "build/eco/src/rtl/quadrant.sv",
    "build/eco/src/rtl/frame_seq.sv",
    "build/eco/src/rtl/gain_solver.sv",
    "build/eco/src/rtl/pix_regs.sv",
    "build/eco/src/rtl/ahb_slave.sv",
    "build/eco/src/rtl/cfg_bridge.sv",
    "build/eco/src/rtl/out_align.sv",
    "build/eco/src/rtl/out_buffer.sv",
    "build/eco/src/rtl/out_stage.sv",
    "build/eco/src/rtl/beatrice.sv"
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
      "build/eco/src/model/beatrice_model_pkg.sv",
      "build/eco/src/tb/beatrice_tb_pkg.sv",
      "build/eco/src/tb/ahb_master.sv",
      "build/eco/src/tb/stream_driver.sv",
      "build/eco/src/tb/output_monitor.sv",
      "build/eco/src/tb/beatrice_tb.sv"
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
  "model": "build/eco/src/model/beatrice_model_pkg.sv",
  "macros": [
    "quadrant",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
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
