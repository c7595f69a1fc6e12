// -----------------------------------------------------------------------------
// fit_claim_miter.sv
// Site fetch and lane, released against mutated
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

module fit_claim_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        refit,
  input  logic        clear,
  input  logic        fit_grant,
  input  logic [63:0] fit_rdata,
  input  logic        sums_take
);

  import orc_pkg::FIT_LANES;

  if (FIT_LANES != 1) begin : g_lanes
    $error("fit_claim_miter: the proof is written for FIT_LANES = 1");
  end

  // ---------------------------------------------------------------------------
  // Released and mutated cones
  // ---------------------------------------------------------------------------

  // The claim reaches nothing but the lane's claimed flag, so equal outputs
  // of the site fetch and the lane give equal outputs of the partition. The
  // partition drives restart and flush from one register (refit_q) and holds
  // scan_en low in function, because with scan_en high the chains shift,
  // which the RTL does not model. The histogram clear, the grant, the read
  // data and the divider's take are left free, which covers every way the
  // partition can drive them.
  logic        want          [2];
  logic        claim         [2];
  logic        load0         [2];
  logic        load1         [2];
  logic [63:0] load_data     [2];
  logic        deliver       [2];
  logic [11:0] site_n        [2];
  logic [14:0] site_t        [2];
  logic [9:0]  site_index    [2];
  logic        fit_req       [2];
  logic [1:0]  fit_bank      [2];
  logic [8:0]  fit_word      [2];
  logic        sums_valid    [2];
  logic [9:0]  sums_site     [2];
  logic        sums_fail     [2];
  logic [33:0] sums_dividend [2];
  logic [29:0] sums_den      [2];

  orc_fit_fetch #(
    .LANES (1)
  ) u_fetch_released (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .restart    (refit),
    .clear      (clear),
    .want       (want[0]),
    .claim      (claim[0]),
    .load0      (load0[0]),
    .load1      (load1[0]),
    .load_data  (load_data[0]),
    .deliver    (deliver[0]),
    .site_n     (site_n[0]),
    .site_t     (site_t[0]),
    .site_index (site_index[0]),
    .fit_req    (fit_req[0]),
    .fit_bank   (fit_bank[0]),
    .fit_word   (fit_word[0]),
    .fit_grant  (fit_grant),
    .fit_rdata  (fit_rdata)
  );

  orc_fit_lane u_lane_released (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .flush         (refit),
    .want          (want[0]),
    .claim         (claim[0]),
    .load0         (load0[0]),
    .load1         (load1[0]),
    .load_data     (load_data[0]),
    .deliver       (deliver[0]),
    .site_n        (site_n[0]),
    .site_t        (site_t[0]),
    .site_index    (site_index[0]),
    .sums_valid    (sums_valid[0]),
    .sums_take     (sums_take),
    .sums_site     (sums_site[0]),
    .sums_fail     (sums_fail[0]),
    .sums_dividend (sums_dividend[0]),
    .sums_den      (sums_den[0])
  );

  orc_fit_fetch_mutated #(
    .LANES (1)
  ) u_fetch_mutated (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .restart    (refit),
    .clear      (clear),
    .want       (want[1]),
    .claim      (claim[1]),
    .load0      (load0[1]),
    .load1      (load1[1]),
    .load_data  (load_data[1]),
    .deliver    (deliver[1]),
    .site_n     (site_n[1]),
    .site_t     (site_t[1]),
    .site_index (site_index[1]),
    .fit_req    (fit_req[1]),
    .fit_bank   (fit_bank[1]),
    .fit_word   (fit_word[1]),
    .fit_grant  (fit_grant),
    .fit_rdata  (fit_rdata)
  );

  orc_fit_lane u_lane_mutated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .flush         (refit),
    .want          (want[1]),
    .claim         (claim[1]),
    .load0         (load0[1]),
    .load1         (load1[1]),
    .load_data     (load_data[1]),
    .deliver       (deliver[1]),
    .site_n        (site_n[1]),
    .site_t        (site_t[1]),
    .site_index    (site_index[1]),
    .sums_valid    (sums_valid[1]),
    .sums_take     (sums_take),
    .sums_site     (sums_site[1]),
    .sums_fail     (sums_fail[1]),
    .sums_dividend (sums_dividend[1]),
    .sums_den      (sums_den[1])
  );

  // ---------------------------------------------------------------------------
  // Reset and power-up
  // ---------------------------------------------------------------------------

  // Both designs power up in the same state, and rst_n is low in the first
  // cycle. Every register is listed, including the lane's claimed flag.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  `define FETCH_REGISTERS(CHECK) \
    `CHECK(state) \
    `CHECK(next_site) \
    `CHECK(site) \
    `CHECK(lane) \
    `CHECK(reply1_valid) \
    `CHECK(reply1_word) \
    `CHECK(reply1_lane) \
    `CHECK(reply2_valid) \
    `CHECK(reply2_word) \
    `CHECK(reply2_lane) \
    `CHECK(reply_site) \
    `CHECK(low_n) \
    `CHECK(low_t) \
    `CHECK(site_n) \
    `CHECK(site_t) \
    `CHECK(site_index) \
    `CHECK(deliver)

  `define SCAN_REGISTERS(CHECK) \
    `CHECK(u_scan.low_bins[0]) \
    `CHECK(u_scan.low_bins[1]) \
    `CHECK(u_scan.low_bins[2]) \
    `CHECK(u_scan.low_bins[3]) \
    `CHECK(u_scan.low_bins[4]) \
    `CHECK(u_scan.low_bins[5]) \
    `CHECK(u_scan.low_bins[6]) \
    `CHECK(u_scan.low_bins[7]) \
    `CHECK(u_scan.high_bins[0]) \
    `CHECK(u_scan.high_bins[1]) \
    `CHECK(u_scan.high_bins[2]) \
    `CHECK(u_scan.high_bins[3]) \
    `CHECK(u_scan.high_bins[4]) \
    `CHECK(u_scan.high_bins[5]) \
    `CHECK(u_scan.high_bins[6]) \
    `CHECK(u_scan.high_bins[7]) \
    `CHECK(u_scan.total_n) \
    `CHECK(u_scan.total_t) \
    `CHECK(u_scan.total_site) \
    `CHECK(u_scan.pending) \
    `CHECK(u_scan.running) \
    `CHECK(u_scan.step) \
    `CHECK(u_scan.done_valid) \
    `CHECK(u_scan.factor) \
    `CHECK(u_scan.product) \
    `CHECK(u_scan.bin) \
    `CHECK(u_scan.offset) \
    `CHECK(u_scan.lower) \
    `CHECK(u_scan.separation) \
    `CHECK(u_scan.class_product) \
    `CHECK(u_scan.moment) \
    `CHECK(u_scan.lower_s) \
    `CHECK(u_scan.lower_q) \
    `CHECK(u_scan.log_recent) \
    `CHECK(u_scan.log_earlier) \
    `CHECK(u_scan.lower_seen) \
    `CHECK(u_scan.best_valid) \
    `CHECK(u_scan.best_score) \
    `CHECK(u_scan.best_w0) \
    `CHECK(u_scan.best_s0) \
    `CHECK(u_scan.best_q0) \
    `CHECK(u_scan.done_site)

  `define SOLVE_REGISTERS(CHECK) \
    `CHECK(u_solve.running) \
    `CHECK(u_solve.step) \
    `CHECK(u_solve.spread_step) \
    `CHECK(u_solve.spread_bits) \
    `CHECK(u_solve.final_step) \
    `CHECK(u_solve.out_valid) \
    `CHECK(u_solve.out_site) \
    `CHECK(u_solve.out_fail) \
    `CHECK(u_solve.w0) \
    `CHECK(u_solve.s0) \
    `CHECK(u_solve.w1) \
    `CHECK(u_solve.s1) \
    `CHECK(u_solve.x0) \
    `CHECK(u_solve.x1) \
    `CHECK(u_solve.y0) \
    `CHECK(u_solve.y1) \
    `CHECK(u_solve.acc0) \
    `CHECK(u_solve.acc1) \
    `CHECK(u_solve.u_root0.rest) \
    `CHECK(u_solve.u_root0.remainder) \
    `CHECK(u_solve.u_root0.root) \
    `CHECK(u_solve.u_root1.rest) \
    `CHECK(u_solve.u_root1.remainder) \
    `CHECK(u_solve.u_root1.root)

  `define FETCH_ALIKE(path) \
    assume (u_fetch_released.path == u_fetch_mutated.path);
  `define LANE_ALIKE(path) \
    assume (u_lane_released.path == u_lane_mutated.path);

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      `FETCH_REGISTERS(FETCH_ALIKE)
      `SCAN_REGISTERS(LANE_ALIKE)
      `SOLVE_REGISTERS(LANE_ALIKE)
      `LANE_ALIKE(u_scan.claimed)
    end
  end

`ifdef PROVE

  // ---------------------------------------------------------------------------
  // Outputs and invariant
  // ---------------------------------------------------------------------------

  // Outputs to the rest of the partition
  always_comb begin
    assert (fit_req[0] == fit_req[1]);
    assert (fit_bank[0] == fit_bank[1]);
    assert (fit_word[0] == fit_word[1]);
    assert (sums_valid[0] == sums_valid[1]);
    assert (sums_site[0] == sums_site[1]);
    assert (sums_fail[0] == sums_fail[1]);
    assert (sums_dividend[0] == sums_dividend[1]);
    assert (sums_den[0] == sums_den[1]);
  end

  // Every register but the lane's claimed flag stays equal
  `define FETCH_EQUAL(path) \
    assert (u_fetch_released.path == u_fetch_mutated.path);
  `define LANE_EQUAL(path) \
    assert (u_lane_released.path == u_lane_mutated.path);

  always_comb begin
    `FETCH_REGISTERS(FETCH_EQUAL)
    `SCAN_REGISTERS(LANE_EQUAL)
    `SOLVE_REGISTERS(LANE_EQUAL)
  end

  // Claimed flags
  // A site is in flight from its dispatch until its totals are delivered:
  // the fetch reads it, or its second word is one or two cycles past the
  // grant, or its totals are being delivered. At most one stage holds it,
  // and the lane's claimed flag is set in both designs meanwhile. The flags
  // differ only while the site count is exhausted, with the mutated one set.
  logic claimed_released;
  logic claimed_mutated;
  logic reading;
  logic second_word1;
  logic second_word2;
  logic delivering;

  assign claimed_released = u_lane_released.u_scan.claimed;
  assign claimed_mutated  = u_lane_mutated.u_scan.claimed;
  assign reading          = u_fetch_released.state != 2'd0;
  assign second_word1     = u_fetch_released.reply1_valid & u_fetch_released.reply1_word;
  assign second_word2     = u_fetch_released.reply2_valid & u_fetch_released.reply2_word;
  assign delivering       = u_fetch_released.deliver[0];

  always_comb begin
    assert (3'(reading) + 3'(second_word1) + 3'(second_word2) + 3'(delivering) <= 3'd1);
    assert (!(reading | second_word1 | second_word2 | delivering) || claimed_released && claimed_mutated);
    assert (claimed_released == claimed_mutated || u_fetch_released.next_site[10] && claimed_mutated);
  end

`endif

`ifdef SEARCH

  // ---------------------------------------------------------------------------
  // Difference at the control outputs
  // ---------------------------------------------------------------------------

  // Control outputs only, which keeps the datapath out of the search
  always_comb begin
    assert (fit_req[0] == fit_req[1] && fit_bank[0] == fit_bank[1] && fit_word[0] == fit_word[1]
            && sums_valid[0] == sums_valid[1]);
  end

`endif

`ifdef REACH

  // ---------------------------------------------------------------------------
  // A site through the released lane
  // ---------------------------------------------------------------------------

  // Fails once the released lane offers a site to the divider, so the
  // assumptions are not vacuous.
  always_comb begin
    assert (!sums_valid[0]);
  end

`endif

endmodule
