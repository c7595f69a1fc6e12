// -----------------------------------------------------------------------------
// solve_miter.sv
// Fit lane solve against a mutated copy
// -----------------------------------------------------------------------------

// Clock gate cell for the search
// Latch open while CLK is low, as the kit cell. The script reads each gated
// register as a register with an enable.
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

// Witnesses only, on one clock. In the partition a site reaches the solve
// only after the histogram clear that follows every partition reset (512
// cycles) and a split search of 36 steps over the site's histogram, which no
// bounded search spans. Here the class sums, the refit restart and the
// divider's take are free.
module solve_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [9:0]  in_site,
  input  logic        in_fail,
  input  logic [11:0] in_w0,
  input  logic [14:0] in_s0,
  input  logic [18:0] in_q0,
  input  logic [11:0] in_w1,
  input  logic [14:0] in_s1,
  input  logic [18:0] in_q1,
  input  logic        out_take
);

  // rst_n is low in the first cycle and free after it
  logic started = 1'b0;
  logic solve_rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign solve_rst_n = rst_n & started;

  // ---------------------------------------------------------------------------
  // Released and mutated solves
  // ---------------------------------------------------------------------------

  orc_fit_solve u_orig (
    .clk          (clk),
    .rst_n        (solve_rst_n),
    .scan_en      (1'b0),
    .flush        (flush),
    .in_valid     (in_valid),
    .in_take      (),
    .in_site      (in_site),
    .in_fail      (in_fail),
    .in_w0        (in_w0),
    .in_s0        (in_s0),
    .in_q0        (in_q0),
    .in_w1        (in_w1),
    .in_s1        (in_s1),
    .in_q1        (in_q1),
    .out_valid    (),
    .out_take     (out_take),
    .out_site     (),
    .out_fail     (),
    .out_dividend (),
    .out_den      ()
  );

  mut_orc_fit_solve u_mut (
    .clk          (clk),
    .rst_n        (solve_rst_n),
    .scan_en      (1'b0),
    .flush        (flush),
    .in_valid     (in_valid),
    .in_take      (),
    .in_site      (in_site),
    .in_fail      (in_fail),
    .in_w0        (in_w0),
    .in_s0        (in_s0),
    .in_q0        (in_q0),
    .in_w1        (in_w1),
    .in_s1        (in_s1),
    .in_q1        (in_q1),
    .out_valid    (),
    .out_take     (out_take),
    .out_site     (),
    .out_fail     (),
    .out_dividend (),
    .out_den      ()
  );

  // ---------------------------------------------------------------------------
  // Witnesses
  // ---------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      // A refit restart cuts a running solve
      reach_solve_cut : assert (!(flush && u_orig.running));

      // The mutated solve's accumulator differs from the released one
      reach_solve_differs : assert (u_orig.acc0 == u_mut.acc0);
    end
  end

endmodule
