// -----------------------------------------------------------------------------
// orc_cal_iso.sv
// Calibration partition clamps, input holds, clock and reset
// -----------------------------------------------------------------------------

module orc_cal_iso (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_port,
  input  logic        test_mode,
  input  logic        scan_en,

  // Power controller
  input  logic        pmu_cal_iso,
  input  logic        pmu_cal_rst_n,
  input  logic        pmu_cal_ack,

  // Partition clock, reset and state
  output logic        cal_clk,
  output logic        cal_rst_n,
  output logic        cal_ready,
  output logic        cal_on,

  // Inputs of the partition, always-on side and held copy
  input  logic [3:0]  scan_in,
  output logic [3:0]  to_cal_scan_in,
  output logic        to_cal_test_mode,
  output logic        to_cal_scan_en,
  input  logic        smp_valid,
  output logic        to_cal_smp_valid,
  input  logic [4:0]  smp_row,
  output logic [4:0]  to_cal_smp_row,
  input  logic [3:0]  smp_pair,
  output logic [3:0]  to_cal_smp_pair,
  input  logic [15:0] smp_count0,
  output logic [15:0] to_cal_smp_count0,
  input  logic [15:0] smp_count1,
  output logic [15:0] to_cal_smp_count1,
  input  logic        smp_frame_start,
  output logic        to_cal_smp_frame_start,
  input  logic        cfg_hist_en,
  output logic        to_cal_cfg_hist_en,
  input  logic [15:0] cfg_bin_base,
  output logic [15:0] to_cal_cfg_bin_base,
  input  logic [3:0]  cfg_bin_shift,
  output logic [3:0]  to_cal_cfg_bin_shift,
  input  logic        cmd_refit,
  output logic        to_cal_cmd_refit,
  input  logic        cmd_clear,
  output logic        to_cal_cmd_clear,
  input  logic        bus_req,
  output logic        to_cal_bus_req,
  input  logic [13:0] bus_addr,
  output logic [13:0] to_cal_bus_addr,
  input  logic        bus_write,
  output logic        to_cal_bus_write,
  input  logic [31:0] bus_wdata,
  output logic [31:0] to_cal_bus_wdata,
  input  logic        wb_ready,
  output logic        to_cal_wb_ready,

  // Outputs of the partition and clamped copy
  input  logic [3:0]  from_cal_scan_out,
  output logic [3:0]  scan_out,
  input  logic        from_cal_bus_ack,
  output logic        bus_ack,
  input  logic [31:0] from_cal_bus_rdata,
  output logic [31:0] bus_rdata,
  input  logic        from_cal_wb_valid,
  output logic        wb_valid,
  input  logic [9:0]  from_cal_wb_site,
  output logic [9:0]  wb_site,
  input  logic [15:0] from_cal_wb_threshold,
  output logic [15:0] wb_threshold,
  input  logic        from_cal_wb_fail,
  output logic        wb_fail,
  input  logic        from_cal_st_clearing,
  output logic        st_clearing,
  input  logic [7:0]  from_cal_st_hist_frames,
  output logic [7:0]  st_hist_frames
);

  localparam int HELD_BITS    = 121;
  localparam int CLAMPED_BITS = 74;

  // ---------------------------------------------------------------------------
  // Partition on flag and clamp enable
  // ---------------------------------------------------------------------------

  logic on_flag;
  logic rst_request;
  logic iso_open;
  logic reset_owed;
  logic rst_released;
  logic pass;

  // Power state registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      on_flag     <= 1'b0;
      rst_request <= 1'b0;
    end else begin
      on_flag     <= pmu_cal_ack & ~pmu_cal_iso;
      rst_request <= pmu_cal_rst_n;
    end
  end

  // Registered isolation request for the clamps. It stays off the scan
  // chains and clears to isolated, so that no scan load can open a clamp when
  // test_mode falls with the clocks stopped and pmu_cal_iso high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iso_open <= 1'b0;
    end else begin
      iso_open <= ~pmu_cal_iso;
    end
  end

  // Once the clamps have closed in function mode, they stay closed until the
  // partition reset has been low for a cycle, so a partition cut off in the
  // middle of its work never passes an output again before it is reset. The
  // flag also holds the reset synchronizer's input low, so after a close of
  // one or two cycles the clamps reopen two cycles before the partition
  // reset is released, as after a longer close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_owed <= 1'b0;
    end else begin
      reset_owed <= rst_released & (reset_owed | ~(iso_open & on_flag & rst_request));
    end
  end

  // In function mode the clamps follow the power controls one cycle late,
  // through registers only, so the clock gate enable can't glitch. In test
  // mode pmu_cal_iso alone decides, which lets the partition chains shift.
  // The select is a kit multiplexer, so that a held test_mode of 0 blocks
  // pmu_cal_iso in timing as it does in function.
  orc_test_mux u_pass_mux (
    .func_in   (iso_open & on_flag & rst_request & ~reset_owed),
    .test_in   (~pmu_cal_iso),
    .test_mode (test_mode),
    .y         (pass)
  );

  assign cal_on = on_flag;

  // The input holds follow the clamps one cycle late, which keeps the power
  // controls' late arrival off the long paths into the partition. The rail is
  // still up in that cycle, because the power controller lowers VDD_CAL only
  // after isolation. This flop stays off the scan chains, so that a scan load
  // can never open the holds while the tester keeps pmu_cal_iso high.
  logic pass_late;
  logic hold_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_late <= 1'b0;
    end else begin
      pass_late <= pass;
    end
  end

  assign hold_enable = pass_late;

  // ---------------------------------------------------------------------------
  // Partition clock and reset
  // ---------------------------------------------------------------------------

  logic rst_test;

  // Clock gate
  // The test enable is the held scan enable, so shift with the clamps closed
  // never clocks an unpowered partition.
  orc_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (pass),
    .test_en (to_cal_scan_en),
    .gclk    (cal_clk)
  );

  // The partition reset asserts from flops, never straight from a power
  // control port, and releases two cycles after the clamps open. The
  // synchronizer stays off the scan chains and is fed only in function mode
  // with the isolation flop open, so that neither a scan load nor the clocks
  // that follow it can release the partition reset while pmu_cal_iso is
  // high. In function mode the on flag implies the isolation flop, so the
  // release keeps its timing.
  logic rst_allowed;

  assign rst_allowed = rst_request & on_flag & iso_open & ~reset_owed & ~test_mode;

  orc_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_allowed),
    .q     (rst_released)
  );

  // The tester's reset is held too, so that it never drives the unpowered
  // partition during a test with the rail down.
  orc_clamp u_rst_hold (
    .a      (rst_n_port),
    .enable (hold_enable),
    .y      (rst_test)
  );

  // Partition reset and ready
  orc_test_mux u_rst_mux (
    .func_in   (rst_released),
    .test_in   (rst_test),
    .test_mode (test_mode),
    .y         (cal_rst_n)
  );
  assign cal_ready = pass & cal_rst_n;

  // ---------------------------------------------------------------------------
  // Input holds
  // ---------------------------------------------------------------------------

  logic [HELD_BITS-1:0] held_in;
  logic [HELD_BITS-1:0] held_out;

  // Always-on side, in port order
  assign held_in = {
    scan_in,
    test_mode,
    scan_en,
    smp_valid,
    smp_row,
    smp_pair,
    smp_count0,
    smp_count1,
    smp_frame_start,
    cfg_hist_en,
    cfg_bin_base,
    cfg_bin_shift,
    cmd_refit,
    cmd_clear,
    bus_req,
    bus_addr,
    bus_write,
    bus_wdata,
    wb_ready
  };

  // One hold per bit
  for (genvar i = 0; i < HELD_BITS; i++) begin : g_hold
    orc_clamp u_hold (
      .a      (held_in[i]),
      .enable (hold_enable),
      .y      (held_out[i])
    );
  end

  // Held copies
  assign {
    to_cal_scan_in,
    to_cal_test_mode,
    to_cal_scan_en,
    to_cal_smp_valid,
    to_cal_smp_row,
    to_cal_smp_pair,
    to_cal_smp_count0,
    to_cal_smp_count1,
    to_cal_smp_frame_start,
    to_cal_cfg_hist_en,
    to_cal_cfg_bin_base,
    to_cal_cfg_bin_shift,
    to_cal_cmd_refit,
    to_cal_cmd_clear,
    to_cal_bus_req,
    to_cal_bus_addr,
    to_cal_bus_write,
    to_cal_bus_wdata,
    to_cal_wb_ready
  } = held_out;

  // ---------------------------------------------------------------------------
  // Output clamps
  // ---------------------------------------------------------------------------

  logic [CLAMPED_BITS-1:0] clamp_in;
  logic [CLAMPED_BITS-1:0] clamp_out;

  // Partition side, in port order
  assign clamp_in = {
    from_cal_scan_out,
    from_cal_bus_ack,
    from_cal_bus_rdata,
    from_cal_wb_valid,
    from_cal_wb_site,
    from_cal_wb_threshold,
    from_cal_wb_fail,
    from_cal_st_clearing,
    from_cal_st_hist_frames
  };

  // One clamp per bit
  for (genvar i = 0; i < CLAMPED_BITS; i++) begin : g_clamp
    orc_clamp u_clamp (
      .a      (clamp_in[i]),
      .enable (pass),
      .y      (clamp_out[i])
    );
  end

  // Clamped copies
  assign {
    scan_out,
    bus_ack,
    bus_rdata,
    wb_valid,
    wb_site,
    wb_threshold,
    wb_fail,
    st_clearing,
    st_hist_frames
  } = clamp_out;

endmodule
