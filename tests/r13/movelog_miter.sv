// -----------------------------------------------------------------------------
// movelog_miter.sv
// Move and loss-log writer, released against changed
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

module r13_movelog_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pr_valid,
  input  logic [1:0]       pr_kind,
  input  logic [4:0]       pr_row,
  input  logic [15:0]      pr_frame,
  input  logic [31:0]      pr_loss,
  input  logic             pr_error,
  input  logic             pr_no_ref,
  input  logic [31:0][4:0] pr_src_col,
  input  logic [31:0][1:0] pr_move_kind,
  input  logic [31:0]      pr_dst,
  input  logic [5:0]       pr_unfilled,
  input  logic             thr_write,
  input  logic             m_move_tready,
  input  logic             bus_req,
  input  logic [15:0]      bus_addr,
  input  logic             bus_write,
  input  logic [31:0]      bus_wdata,
  input  logic             stats_clear
);

  // ---------------------------------------------------------------------------
  // Released and changed writers
  // ---------------------------------------------------------------------------

  // Both take the same inputs, and the changed one also the table writes,
  // which are free. The script gives both loss-log macros one read port, so
  // the macro inputs are compared below.
  logic [63:0] tdata         [2];
  logic        tvalid        [2];
  logic        tlast         [2];
  logic        hold          [2];
  logic        ack           [2];
  logic [31:0] rdata         [2];
  logic [15:0] losses        [2];
  logic [8:0]  pointer       [2];
  logic        wrapped       [2];
  logic [10:0] unfilled      [2];

  orc_movelog_released u_released (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pr_valid      (pr_valid),
    .pr_kind       (pr_kind),
    .pr_row        (pr_row),
    .pr_frame      (pr_frame),
    .pr_loss       (pr_loss),
    .pr_error      (pr_error),
    .pr_no_ref     (pr_no_ref),
    .pr_src_col    (pr_src_col),
    .pr_move_kind  (pr_move_kind),
    .pr_dst        (pr_dst),
    .pr_unfilled   (pr_unfilled),
    .m_move_tdata  (tdata[0]),
    .m_move_tvalid (tvalid[0]),
    .m_move_tlast  (tlast[0]),
    .m_move_tready (m_move_tready),
    .hold_out      (hold[0]),
    .bus_req       (bus_req),
    .bus_addr      (bus_addr),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .mlw_ack       (ack[0]),
    .mlw_rdata     (rdata[0]),
    .loss_count    (losses[0]),
    .loss_pointer  (pointer[0]),
    .loss_wrapped  (wrapped[0]),
    .unfilled_last (unfilled[0]),
    .stats_clear   (stats_clear)
  );

  orc_movelog u_changed (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pr_valid      (pr_valid),
    .pr_kind       (pr_kind),
    .pr_row        (pr_row),
    .pr_frame      (pr_frame),
    .pr_loss       (pr_loss),
    .pr_error      (pr_error),
    .pr_no_ref     (pr_no_ref),
    .pr_src_col    (pr_src_col),
    .pr_move_kind  (pr_move_kind),
    .pr_dst        (pr_dst),
    .pr_unfilled   (pr_unfilled),
    .thr_write     (thr_write),
    .m_move_tdata  (tdata[1]),
    .m_move_tvalid (tvalid[1]),
    .m_move_tlast  (tlast[1]),
    .m_move_tready (m_move_tready),
    .hold_out      (hold[1]),
    .bus_req       (bus_req),
    .bus_addr      (bus_addr),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .mlw_ack       (ack[1]),
    .mlw_rdata     (rdata[1]),
    .loss_count    (losses[1]),
    .loss_pointer  (pointer[1]),
    .loss_wrapped  (wrapped[1]),
    .unfilled_last (unfilled[1]),
    .stats_clear   (stats_clear)
  );

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  // Both start from one state: the reset is asserted in the first cycle and
  // free after it, and every register without a reset starts with the same
  // value in both.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      first_reset : assume (!rst_n);
      read_issued : assume (u_released.u_log.read_issued == u_changed.u_log.read_issued);
      read_data   : assume (u_released.u_log.rdata == u_changed.u_log.rdata);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : tag_slot
    always_comb begin
      if (!started) begin
        same : assume (u_released.u_queue.tags[i] == u_changed.u_queue.tags[i]);
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : row_slot
    always_comb begin
      if (!started) begin
        same : assume (u_released.u_queue.rows[i] == u_changed.u_queue.rows[i]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // Bit 18 of a status word in the output register is left out
  logic [63:0] compared;

  assign compared = ~(64'(tlast[0]) << 18);

  for (genvar b = 0; b < 64; b++) begin : m_move_tdata
    always_comb begin
      same : assert (!compared[b] || tdata[0][b] == tdata[1][b]);
    end
  end

  always_comb begin
    m_move_tvalid : assert (tvalid[0] == tvalid[1]);
    m_move_tlast  : assert (tlast[0] == tlast[1]);
    hold_out      : assert (hold[0] == hold[1]);
    mlw_ack       : assert (ack[0] == ack[1]);
    mlw_rdata     : assert (rdata[0] == rdata[1]);
    loss_count    : assert (losses[0] == losses[1]);
    loss_pointer  : assert (pointer[0] == pointer[1]);
    loss_wrapped  : assert (wrapped[0] == wrapped[1]);
    unfilled_last : assert (unfilled[0] == unfilled[1]);
  end

  // A status word whose bit 18 differs must be reachable
`ifdef REACH
  always_comb begin
    reach_status_differs : assert (!(tvalid[0] && tlast[0] && tdata[0][18] != tdata[1][18]));
  end
`endif

  // The loss-log macros see the same requests, so one read port serves both
  always_comb begin
    log_enable : assert (u_released.u_log.ce == u_changed.u_log.ce);
    if (u_released.u_log.ce) begin
      log_request : assert (u_released.u_log.we == u_changed.u_log.we
                            && u_released.u_log.addr == u_changed.u_log.addr
                            && u_released.u_log.wdata == u_changed.u_log.wdata
                            && u_released.u_log.wmask == u_changed.u_log.wmask);
    end
  end

endmodule
