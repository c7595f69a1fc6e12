// -----------------------------------------------------------------------------
// flag_check.sv
// THRESHOLDS_CHANGED against a count of table writes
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

module flag_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_mem_n,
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
  // Writer
  // ---------------------------------------------------------------------------

  // Every input is free, the memory reset too. The records need not keep to
  // the queue's hold, so the queue's own room checks are dropped by the
  // script: the flag does not read the queue's count.
  logic [63:0] m_move_tdata;
  logic        m_move_tvalid;
  logic        m_move_tlast;

  orc_movelog u_mlw (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_mem_n     (rst_mem_n),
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
    .m_move_tdata  (m_move_tdata),
    .m_move_tvalid (m_move_tvalid),
    .m_move_tlast  (m_move_tlast),
    .m_move_tready (m_move_tready),
    .hold_out      (),
    .bus_req       (bus_req),
    .bus_addr      (bus_addr),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .mlw_ack       (),
    .mlw_rdata     (),
    .loss_count    (),
    .loss_pointer  (),
    .loss_wrapped  (),
    .unfilled_last (),
    .stats_clear   (stats_clear)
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
  // Reference
  // ---------------------------------------------------------------------------

  // A take is the cycle in which a status word enters the output register
  logic take;
  logic take_last;
  logic shown;
  logic shown_bit;

  assign take      = u_mlw.status_go;
  assign shown     = m_move_tvalid & m_move_tlast;
  assign shown_bit = m_move_tdata[18];

  // Writes counted from the cycle after a take up to and including the next
  // take, saturating
  logic [1:0] writes;
  logic [1:0] writes_with_take;

  assign writes_with_take = (writes == 2'd3) ? 2'd3 : writes + 2'(thr_write);

  // Expected bit of the word in the output register, whether the take cycle
  // held a write, writes since the take, and writes since the reset
  logic expected;
  logic take_wrote;
  logic after_take;
  logic wrote_since_reset;
  logic held_wrote;
  logic shown_before;
  logic shown_bit_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes            <= '0;
      expected          <= 1'b0;
      take_wrote        <= 1'b0;
      after_take        <= 1'b0;
      held_wrote        <= 1'b0;
      wrote_since_reset <= 1'b0;
      shown_before      <= 1'b0;
      shown_bit_before  <= 1'b0;
    end else begin
      if (take) begin
        writes     <= '0;
        expected   <= writes_with_take != 2'd0;
        take_wrote <= thr_write;
        after_take <= 1'b0;
        held_wrote <= 1'b0;
      end else begin
        writes     <= writes_with_take;
        after_take <= after_take | thr_write;
        held_wrote <= held_wrote | (thr_write & shown & ~m_move_tready);
      end
      wrote_since_reset <= wrote_since_reset | thr_write;
      shown_before      <= shown & ~m_move_tready;
      shown_bit_before  <= shown_bit;
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  always_comb begin
    if (rst_n) begin
      // c: bit 18 of the word shown is 1 exactly when the count of writes
      // up to its take was not 0
      if (shown) begin
        window_exact : assert (shown_bit == expected);
      end

      // c: with no write since the reset, every status word reads 0
      if (shown && !wrote_since_reset) begin
        reset_clear : assert (!shown_bit);
      end

      // a: a write in the take cycle is in the word taken
      if (take && thr_write) begin
        take_counted : assert (u_mlw.next_low[18]);
      end

      // a: and not in the next word, unless another write followed
      if (take && take_wrote && !after_take && !thr_write) begin
        take_once : assert (!u_mlw.next_low[18]);
      end

      // b: a word held by m_move_tready low keeps its bit 18
      if (shown && shown_before) begin
        held_kept : assert (shown_bit == shown_bit_before);
      end

      // b: writes while a word is held reach the next word
      if (take && held_wrote) begin
        held_next : assert (u_mlw.next_low[18]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Witnesses
  // ---------------------------------------------------------------------------

`ifdef REACH
  // Each search must fail: a word taken with a write in its take cycle
  // followed by a word reading 0, and a word reading 0 held while a write
  // came, followed by the next take.
  logic take_wrote_shown;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_wrote_shown <= 1'b0;
    end else if (take) begin
      take_wrote_shown <= thr_write;
    end
  end

  always_comb begin
    if (rst_n) begin
      reach_take_once : assert (!(take && take_wrote_shown && !u_mlw.next_low[18]));
      reach_held_next : assert (!(take && held_wrote && !expected));
    end
  end
`endif

endmodule
