// -----------------------------------------------------------------------------
// settled_check.sv
// Write-backs of the partition for each refit
// -----------------------------------------------------------------------------

// Clock gate cell for the proof
// Latch open while CLK is low, as the kit cell. The proof script reads each
// gated register as a register with an enable.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = GATE | SCE;
    end
  end

  assign GCLK = CLK & open;

endmodule

module settled_check (
  input  logic        clk,
  input  logic        rst_n,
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
  // Partition in function
  // ---------------------------------------------------------------------------

  // Every input is free, as the boundary's holds can drive it, with scan off.
  // The histogram SRAMs are cut out by the script, so their read data are
  // free too.
  logic wb_valid;

  orc_cal u_cal (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (),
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
    .bus_ack         (),
    .bus_rdata       (),
    .wb_valid        (wb_valid),
    .wb_site         (),
    .wb_threshold    (),
    .wb_fail         (),
    .wb_ready        (wb_ready),
    .st_clearing     (),
    .st_hist_frames  ()
  );

  // The reset is asserted in the first cycle and free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      first_reset : assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  // A write-back is handed over when the valid flag meets the ready. One in
  // the cycle of a refit command belongs to the refit before, whose count
  // ends there. fresh is set from the reset until the first refit command
  // reaches the partition's boundary register.
  localparam logic [10:0] REFIT_SITES = 11'd1024;

  logic        refit;
  logic        handshake;
  logic        restarting;
  logic        fresh;
  logic [10:0] handed;
  logic [10:0] dispensed;
  logic [3:0]  in_flight;

  assign refit      = u_cal.refit_q;
  assign handshake  = wb_valid & wb_ready & ~cmd_refit;
  assign restarting = cmd_refit | refit;
  assign dispensed  = u_cal.u_fetch.next_site;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh  <= 1'b1;
      handed <= '0;
    end else if (refit) begin
      fresh  <= 1'b0;
      handed <= '0;
    end else if (handshake && handed != 11'h7FF) begin
      handed <= handed + 11'd1;
    end
  end

  // One count for each site between its dispatch and its write-back: the
  // lane's claim while the fetch reads the site, the totals pending, the
  // split search, the solve, the division and the write-back port
  assign in_flight = 4'(u_cal.g_lane[0].u_lane.u_scan.claimed)
                   + 4'(u_cal.g_lane[0].u_lane.u_scan.pending)
                   + 4'(u_cal.g_lane[0].u_lane.u_scan.running | u_cal.g_lane[0].u_lane.u_scan.done_valid)
                   + 4'(u_cal.g_lane[0].u_lane.u_solve.running | u_cal.g_lane[0].u_lane.u_solve.out_valid)
                   + 4'(u_cal.g_divider[0].u_divide.running | u_cal.g_divider[0].u_divide.out_valid)
                   + 4'(wb_valid);

  // Stages of the fetch: the two reads, the second word one and two cycles
  // past its grant, and the totals delivered
  logic reading;
  logic second_word1;
  logic second_word2;
  logic delivering;

  assign reading      = u_cal.u_fetch.state != 2'd0;
  assign second_word1 = u_cal.u_fetch.reply1_valid & u_cal.u_fetch.reply1_word;
  assign second_word2 = u_cal.u_fetch.reply2_valid & u_cal.u_fetch.reply2_word;
  assign delivering   = u_cal.u_fetch.deliver[0];

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  always_comb begin
    if (rst_n) begin
      // The site count stops at 1,024
      site_bound : assert (dispensed <= REFIT_SITES);

      // Each stage holds one site at most
      scan_one   : assert (!(u_cal.g_lane[0].u_lane.u_scan.running && u_cal.g_lane[0].u_lane.u_scan.done_valid));
      solve_one  : assert (!(u_cal.g_lane[0].u_lane.u_solve.running && u_cal.g_lane[0].u_lane.u_solve.out_valid));
      divide_one : assert (!(u_cal.g_divider[0].u_divide.running && u_cal.g_divider[0].u_divide.out_valid));
      claim_one  : assert (!(u_cal.g_lane[0].u_lane.u_scan.claimed && u_cal.g_lane[0].u_lane.u_scan.pending));

      // A site the fetch still reads is in one of its stages at most, and
      // the lane's claim stays set meanwhile
      fetch_one     : assert (3'(reading) + 3'(second_word1) + 3'(second_word2) + 3'(delivering) <= 3'd1);
      fetch_claimed : assert (!(reading || second_word1 || second_word2 || delivering)
                              || u_cal.g_lane[0].u_lane.u_scan.claimed);

      // After a reset no site is in flight and none is offered until a
      // refit command arrives
      quiet_after_reset : assert (!fresh || in_flight == 4'd0 && dispensed == REFIT_SITES);

      // Every site dispensed since the refit command is in flight or handed
      // over
      if (!fresh && !restarting) begin
        sites_counted : assert (12'(in_flight) + 12'(handed) == 12'(dispensed));
      end

      // So a refit command is followed by 1,024 write-backs at most, and
      // none after a reset until the first command
      no_more : assert (!(handshake && (fresh || handed == REFIT_SITES)));
    end
  end

`ifdef REACH
  // A site dispensed after a refit command
  always_comb begin
    if (rst_n) begin
      reach_dispensed : assert (!(!fresh && in_flight != 4'd0));
    end
  end
`endif

endmodule
