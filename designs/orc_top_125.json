{
  "top": "orc_top",
  "files": [
    "rtl/orc_pkg.sv",
    "rtl/orc_apb_pkg.sv",
    "rtl/orc_sram_512x64.sv",
    "rtl/orc_sram_256x64.sv",
    "rtl/orc_sram_256x32.sv",
    "rtl/orc_sram_512x32.sv",
    "rtl/orc_clock_gate.sv",
    "rtl/orc_sync.sv",
    "rtl/orc_reset_sync.sv",
    "rtl/orc_clamp.sv",
    "rtl/orc_test_mux.sv",
    "rtl/orc_revision.sv",
    "rtl/orc_frontend_weights.sv",
    "rtl/orc_frontend_sums.sv",
    "rtl/orc_frontend_accum.sv",
    "rtl/orc_frontend.sv",
    "rtl/orc_compare_thresholds.sv",
    "rtl/orc_compare.sv",
    "rtl/orc_planner_rounds.sv",
    "rtl/orc_planner_fill.sv",
    "rtl/orc_planner.sv",
    "rtl/orc_movelog_queue.sv",
    "rtl/orc_movelog.sv",
    "rtl/orc_apb_bridge.sv",
    "rtl/orc_apb_core.sv",
    "rtl/orc_apb_regs.sv",
    "rtl/orc_apb.sv",
    "rtl/orc_cal_iso.sv",
    "rtl/orc_cal_hist.sv",
    "rtl/orc_fit_fetch.sv",
    "rtl/orc_fit_scan.sv",
    "rtl/orc_fit_root.sv",
    "rtl/orc_fit_divide.sv",
    "rtl/orc_fit_solve.sv",
    "rtl/orc_fit_lane.sv",
    "rtl/orc_cal.sv",
    "rtl/orc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orc_tb",
    "files": [
      "rtl/orc_pkg.sv",
      "rtl/orc_apb_pkg.sv",
      "rtl/orc_sram_512x64.sv",
      "rtl/orc_sram_256x64.sv",
      "rtl/orc_sram_256x32.sv",
      "rtl/orc_sram_512x32.sv",
      "rtl/orc_clock_gate.sv",
      "rtl/orc_sync.sv",
      "rtl/orc_reset_sync.sv",
      "rtl/orc_clamp.sv",
      "rtl/orc_test_mux.sv",
      "rtl/orc_revision.sv",
      "rtl/orc_frontend_weights.sv",
      "rtl/orc_frontend_sums.sv",
      "rtl/orc_frontend_accum.sv",
      "rtl/orc_frontend.sv",
      "rtl/orc_compare_thresholds.sv",
      "rtl/orc_compare.sv",
      "rtl/orc_planner_rounds.sv",
      "rtl/orc_planner_fill.sv",
      "rtl/orc_planner.sv",
      "rtl/orc_movelog_queue.sv",
      "rtl/orc_movelog.sv",
      "rtl/orc_apb_bridge.sv",
      "rtl/orc_apb_core.sv",
      "rtl/orc_apb_regs.sv",
      "rtl/orc_apb.sv",
      "rtl/orc_cal_iso.sv",
      "rtl/orc_cal_hist.sv",
      "rtl/orc_fit_fetch.sv",
      "rtl/orc_fit_scan.sv",
      "rtl/orc_fit_root.sv",
      "rtl/orc_fit_divide.sv",
      "rtl/orc_fit_solve.sv",
      "rtl/orc_fit_lane.sv",
      "rtl/orc_cal.sv",
      "rtl/orc_top.sv",
      "tb/orc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=framing",
      "+test=backpressure",
      "+test=apb",
      "+test=resets",
      "+test=power",
      "+test=review",
      "+test=frames_iso",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/orc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "orc_cal"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/orc_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
