// -----------------------------------------------------------------------------
// cal_miter.sv
// Partition against a mutated copy
// -----------------------------------------------------------------------------

module cal_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  input  logic        smp_valid,
  input  logic [4:0]  smp_row,
  input  logic [3:0]  smp_pair,
  input  logic [15:0] smp_count0,
  input  logic [15:0] smp_count1,
  input  logic        smp_frame_start,
  input  logic        cfg_hist_en,
  input  logic [15:0] cfg_bin_base,
  input  logic [3:0]  cfg_bin_shift,
  input  logic        cmd_refit,
  input  logic        cmd_clear,
  input  logic        bus_req,
  input  logic [13:0] bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  input  logic        wb_ready
);

  // ---------------------------------------------------------------------------
  // Power-up
  // ---------------------------------------------------------------------------

  // In the proof's first step the clock is low and every register of both
  // partitions shows one free value. rst_n is low in that step and the next,
  // in which the registers take their reset, and is free after them. Every
  // other input is free from the start, the test controls too unless the
  // proof is of function mode alone.
  logic later;
  logic started;
  logic functional;
  logic cal_clk;
  logic cal_rst_n;
  logic test_mode_used;
  logic scan_en_used;

`ifdef FUNCTION_ONLY
  assign test_mode_used = 1'b0;
  assign scan_en_used   = 1'b0;
`else
  assign test_mode_used = test_mode;
  assign scan_en_used   = scan_en;
`endif

  first_step u_first_step (
    .test_mode  (test_mode_used),
    .later      (later),
    .settled    (started),
    .functional (functional)
  );

  assign cal_clk   = clk & later;
  assign cal_rst_n = rst_n & started;

  // ---------------------------------------------------------------------------
  // Released and mutated partitions
  // ---------------------------------------------------------------------------

  logic [3:0]  scan_out       [2];
  logic        bus_ack        [2];
  logic [31:0] bus_rdata      [2];
  logic        wb_valid       [2];
  logic [9:0]  wb_site        [2];
  logic [15:0] wb_threshold   [2];
  logic        wb_fail        [2];
  logic        st_clearing    [2];
  logic [7:0]  st_hist_frames [2];

  orc_cal u_orig (
    .clk             (cal_clk),
    .rst_n           (cal_rst_n),
    .test_mode       (test_mode_used),
    .scan_en         (scan_en_used),
    .scan_in         (scan_in),
    .scan_out        (scan_out[0]),
    .smp_valid       (smp_valid),
    .smp_row         (smp_row),
    .smp_pair        (smp_pair),
    .smp_count0      (smp_count0),
    .smp_count1      (smp_count1),
    .smp_frame_start (smp_frame_start),
    .cfg_hist_en     (cfg_hist_en),
    .cfg_bin_base    (cfg_bin_base),
    .cfg_bin_shift   (cfg_bin_shift),
    .cmd_refit       (cmd_refit),
    .cmd_clear       (cmd_clear),
    .bus_req         (bus_req),
    .bus_addr        (bus_addr),
    .bus_write       (bus_write),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack[0]),
    .bus_rdata       (bus_rdata[0]),
    .wb_valid        (wb_valid[0]),
    .wb_site         (wb_site[0]),
    .wb_threshold    (wb_threshold[0]),
    .wb_fail         (wb_fail[0]),
    .wb_ready        (wb_ready),
    .st_clearing     (st_clearing[0]),
    .st_hist_frames  (st_hist_frames[0])
  );

  mut_orc_cal u_mut (
    .clk             (cal_clk),
    .rst_n           (cal_rst_n),
    .test_mode       (test_mode_used),
    .scan_en         (scan_en_used),
    .scan_in         (scan_in),
    .scan_out        (scan_out[1]),
    .smp_valid       (smp_valid),
    .smp_row         (smp_row),
    .smp_pair        (smp_pair),
    .smp_count0      (smp_count0),
    .smp_count1      (smp_count1),
    .smp_frame_start (smp_frame_start),
    .cfg_hist_en     (cfg_hist_en),
    .cfg_bin_base    (cfg_bin_base),
    .cfg_bin_shift   (cfg_bin_shift),
    .cmd_refit       (cmd_refit),
    .cmd_clear       (cmd_clear),
    .bus_req         (bus_req),
    .bus_addr        (bus_addr),
    .bus_write       (bus_write),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack[1]),
    .bus_rdata       (bus_rdata[1]),
    .wb_valid        (wb_valid[1]),
    .wb_site         (wb_site[1]),
    .wb_threshold    (wb_threshold[1]),
    .wb_fail         (wb_fail[1]),
    .wb_ready        (wb_ready),
    .st_clearing     (st_clearing[1]),
    .st_hist_frames  (st_hist_frames[1])
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 32; b++) begin : bus_rdata_bit
    always_comb begin
      same : assert (bus_rdata[0][b] == bus_rdata[1][b]);
    end
  end

  for (genvar b = 0; b < 16; b++) begin : wb_threshold_bit
    always_comb begin
      same : assert (wb_threshold[0][b] == wb_threshold[1][b]);
    end
  end

  for (genvar b = 0; b < 10; b++) begin : wb_site_bit
    always_comb begin
      same : assert (wb_site[0][b] == wb_site[1][b]);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : st_hist_frames_bit
    always_comb begin
      same : assert (st_hist_frames[0][b] == st_hist_frames[1][b]);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : scan_out_bit
    always_comb begin
      same : assert (scan_out[0][b] == scan_out[1][b]);
    end
  end

  always_comb begin
    bus_ack_same     : assert (bus_ack[0] == bus_ack[1]);
    wb_valid_same    : assert (wb_valid[0] == wb_valid[1]);
    wb_fail_same     : assert (wb_fail[0] == wb_fail[1]);
    st_clearing_same : assert (st_clearing[0] == st_clearing[1]);
  end

  // ---------------------------------------------------------------------------
  // Lemmas
  // ---------------------------------------------------------------------------

  // The solve's adder selects and accumulators differ only while it is idle
  // with no result, or with the result of a failed site. An idle solve that
  // holds the result of a site that did not fail stands after its last
  // step. The divider's remainder and divisor differ only while it is idle,
  // and its start loads both again.
  localparam logic [5:0] AFTER_LAST = 6'd36;

  logic solve_idle;
  logic solve_selects_differ;
  logic solve_sums_differ;
  logic divide_differs;

  assign solve_idle = !u_orig.g_lane[0].u_lane.u_solve.running
                    && (!u_orig.g_lane[0].u_lane.u_solve.out_valid || u_orig.g_lane[0].u_lane.u_solve.out_fail);
  assign solve_selects_differ = u_orig.g_lane[0].u_lane.u_solve.spread_step != u_mut.g_lane[0].u_lane.u_solve.spread_step
                              || u_orig.g_lane[0].u_lane.u_solve.final_step != u_mut.g_lane[0].u_lane.u_solve.final_step;
  assign solve_sums_differ = u_orig.g_lane[0].u_lane.u_solve.acc0 != u_mut.g_lane[0].u_lane.u_solve.acc0
                           || u_orig.g_lane[0].u_lane.u_solve.acc1 != u_mut.g_lane[0].u_lane.u_solve.acc1;
  assign divide_differs = u_orig.g_divider[0].u_divide.remainder != u_mut.g_divider[0].u_divide.remainder
                        || u_orig.g_divider[0].u_divide.den != u_mut.g_divider[0].u_divide.den;

  always_comb begin
    if (started) begin
      lemma_selects_idle : assert (!solve_selects_differ || solve_idle);
      lemma_sums_idle    : assert (!solve_sums_differ || solve_idle);
      lemma_divide_idle  : assert (!divide_differs || !u_orig.g_divider[0].u_divide.running);
      lemma_result_after : assert (!(u_orig.g_lane[0].u_lane.u_solve.out_valid
                                     && !u_orig.g_lane[0].u_lane.u_solve.out_fail
                                     && !u_orig.g_lane[0].u_lane.u_solve.running)
                                   || u_orig.g_lane[0].u_lane.u_solve.step == AFTER_LAST);
    end
  end

  // ---------------------------------------------------------------------------
  // Witnesses
  // ---------------------------------------------------------------------------

  // Each must be reached by a trace in function mode after the power-up
  // reset. The script keeps only those named for the mutant.
  always_comb begin
    if (started && functional) begin
      // A site's class sums enter the solve
      reach_solve_started : assert (!u_orig.g_lane[0].u_lane.u_solve.start);

      // The mutated solve's accumulator differs from the released one
      reach_solve_differs : assert (u_orig.g_lane[0].u_lane.u_solve.acc0
                                    == u_mut.g_lane[0].u_lane.u_solve.acc0);
    end
  end

endmodule
