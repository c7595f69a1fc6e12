// -----------------------------------------------------------------------------
// files.f
// RTL source list in compile order
// -----------------------------------------------------------------------------

// Packages
rtl/orc_pkg.sv
rtl/orc_apb_pkg.sv

// Wrappers
rtl/orc_sram_512x64.sv
rtl/orc_sram_256x64.sv
rtl/orc_sram_256x32.sv
rtl/orc_sram_512x32.sv
rtl/orc_clock_gate.sv
rtl/orc_sync.sv
rtl/orc_reset_sync.sv
rtl/orc_clamp.sv
rtl/orc_test_mux.sv
rtl/orc_revision.sv

// Pixel front end
rtl/orc_frontend_weights.sv
rtl/orc_frontend_sums.sv
rtl/orc_frontend_accum.sv
rtl/orc_frontend.sv

// Threshold compare
rtl/orc_compare_thresholds.sv
rtl/orc_compare.sv

// Repair planner
rtl/orc_planner_rounds.sv
rtl/orc_planner_fill.sv
rtl/orc_planner.sv

// Move and loss-log writer
rtl/orc_movelog_queue.sv
rtl/orc_movelog.sv

// APB register file
rtl/orc_apb_bridge.sv
rtl/orc_apb_core.sv
rtl/orc_apb_regs.sv
rtl/orc_apb.sv

// Partition boundary
rtl/orc_cal_iso.sv

// Calibration engine
rtl/orc_cal_hist.sv
rtl/orc_fit_fetch.sv
rtl/orc_fit_scan.sv
rtl/orc_fit_root.sv
rtl/orc_fit_divide.sv
rtl/orc_fit_solve.sv
rtl/orc_fit_lane.sv
rtl/orc_cal.sv

// Top level
rtl/orc_top.sv
