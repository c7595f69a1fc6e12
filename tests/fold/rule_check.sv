// -----------------------------------------------------------------------------
// rule_check.sv
// Threshold reads against status words still queued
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

module rule_check #(
  parameter int WORDS_OPEN = 13
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_pix_tdata,
  input  logic         s_pix_tvalid,
  input  logic         s_pix_tuser,
  input  logic         s_pix_tlast,
  input  logic         m_move_tready,
  input  logic [15:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic         presetn,
  input  logic         pmu_cal_iso,
  input  logic         pmu_cal_rst_n,
  input  logic         pmu_cal_ack,
  input  logic [15:0]  scan_in
);

  // ---------------------------------------------------------------------------
  // Top in function
  // ---------------------------------------------------------------------------

  // Scan is off and the APB clock is the core clock. The register file, the
  // partition and its boundary are taken out by the script, so what they
  // drive into the core is free in every cycle.
  orc_top u_top (
    .clk           (clk),
    .pclk          (clk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tready  (),
    .m_move_tdata  (),
    .m_move_tvalid (),
    .m_move_tlast  (),
    .m_move_tready (m_move_tready),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (),
    .pready        (),
    .pslverr       (),
    .pmu_cal_iso   (pmu_cal_iso),
    .pmu_cal_rst_n (pmu_cal_rst_n),
    .pmu_cal_ack   (pmu_cal_ack),
    .pmu_cal_req   (),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  // The core reset is asserted in the first cycle and free after it. The
  // memory reset asserts one clk edge into a core reset, so the first cycle
  // stands for a cycle after that edge, with the memory reset asserted too.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      first_reset        : assume (!rst_n);
      first_memory_reset : assume (!u_top.core_mem_rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Events of the core
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic frame_start;
  logic frame_end;
  logic row_begin;
  logic fetch;
  logic load;
  logic row_done;
  logic status_go;

  assign core_rst_n  = u_top.core_rst_n;
  assign frame_start = u_top.u_cmp.frm_start;
  assign frame_end   = u_top.u_cmp.frame_end;
  assign row_begin   = u_top.u_cmp.row_begin;
  assign fetch       = u_top.u_cmp.thr_fetch_go;
  assign load        = u_top.u_cmp.thr_rsp2;
  assign row_done    = u_top.u_cmp.row_done;
  assign status_go   = u_top.u_mlw.status_go;

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  // words_open counts the frames started since the core reset whose status
  // word is not yet taken. A row is live from its row_begin until a frame
  // ends, which can only be its own frame, so a read of a live row belongs to
  // the last frame started.
  logic [5:0] words_open;
  logic       row_live;
  logic [3:0] row_loads;
  logic [5:0] earlier_open;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      words_open <= '0;
      row_live   <= 1'b0;
      row_loads  <= '0;
    end else begin
      words_open <= words_open + 6'(frame_start) - 6'(status_go);
      if (row_begin) begin
        row_live  <= 1'b1;
        row_loads <= '0;
      end else begin
        if (frame_end) begin
          row_live <= 1'b0;
        end
        if (load && row_loads != 4'd15) begin
          row_loads <= row_loads + 4'd1;
        end
      end
    end
  end

  // Status words of earlier frames not yet taken, counting a take in this cycle
  assign earlier_open = words_open - 6'(status_go) - 6'd1;

  // Frame ends on their way: in the compare's record, in the planner's two
  // stages and its output, and in the queue, whose tags hold one row record
  // for each row slot in use
  localparam logic [1:0] KIND_END = 2'd2;

  logic [5:0] ends_queued;
  logic [5:0] ends_moving;
  logic [4:0] rows_tagged;

  always_comb begin
    rows_tagged = '0;
    for (int i = 0; i < 16; i++) begin
      if (5'(i) < u_top.u_mlw.u_queue.tag_count
          && !u_top.u_mlw.u_queue.tags[4'(u_top.u_mlw.u_queue.tag_read + 4'(i))].frame_end) begin
        rows_tagged = rows_tagged + 5'd1;
      end
    end
  end

  assign ends_queued = 6'(u_top.u_mlw.u_queue.tag_count) - 6'(u_top.u_mlw.u_queue.row_count);
  assign ends_moving = 6'(u_top.u_cmp.pl_valid && u_top.u_cmp.pl_kind == KIND_END)
                     + 6'(u_top.u_plan.g_stage[0].valid_q && u_top.u_plan.g_stage[0].record_q.kind == KIND_END)
                     + 6'(u_top.u_plan.g_stage[1].valid_q && u_top.u_plan.g_stage[1].record_q.kind == KIND_END)
                     + 6'(u_top.pr_valid && u_top.pr_kind == KIND_END);

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  always_comb begin
    if (core_rst_n) begin
      // Every take has a frame
      take_has_frame : assert (!status_go || words_open != 6'd0);

      // Queue pointers and counts
      tag_bound    : assert (u_top.u_mlw.u_queue.tag_count <= 5'd16);
      row_bound    : assert (u_top.u_mlw.u_queue.row_count <= 2'd2);
      tag_pointers : assert (u_top.u_mlw.u_queue.tag_write
                             == 4'(u_top.u_mlw.u_queue.tag_read + 4'(u_top.u_mlw.u_queue.tag_count)));
      row_pointers : assert (u_top.u_mlw.u_queue.row_write
                             == (u_top.u_mlw.u_queue.row_read ^ u_top.u_mlw.u_queue.row_count[0]));

      // The queued tags hold one row record for each row slot in use
      queue_rows : assert (5'(u_top.u_mlw.u_queue.row_count) == rows_tagged);

      // Frames reach the compare one at a time, an end before the next start
      end_in_frame     : assert (!frame_end || u_top.u_cmp.frame_on);
      start_after_end  : assert (!frame_start || !u_top.u_cmp.frame_on || frame_end);

      // Every frame started and not yet taken is the open frame or a frame
      // end on its way
      words_counted : assert (words_open == 6'(u_top.u_cmp.frame_on) + ends_moving + ends_queued);

      // A live row belongs to the open frame
      live_frame_on : assert (!row_live || u_top.u_cmp.frame_on);

      // Threshold reads of a live row
      if (fetch && !row_begin && row_live && !frame_end) begin
        read_frame_open : assert (words_open != 6'd0);
        read_ends_bound : assert (ends_moving + ends_queued <= 6'(WORDS_OPEN));
        read_words_open : assert (earlier_open <= 6'(WORDS_OPEN));
      end

      // A judged row was live through its reads and loaded eight words since
      // its row_begin, which drops the reads still in flight
      if (row_done) begin
        judged_live  : assert (row_live);
        judged_loads : assert (row_loads == 4'd8);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Witnesses
  // ---------------------------------------------------------------------------

`ifdef REACH
  // Each search must fail: a read with the full count of status words open,
  // and a judged row.
  always_comb begin
    if (core_rst_n) begin
      if (fetch && !row_begin && row_live && !frame_end) begin
        reach_words_open : assert (earlier_open != 6'(WORDS_OPEN));
      end
      reach_judged : assert (!row_done);
    end
  end
`endif

endmodule
