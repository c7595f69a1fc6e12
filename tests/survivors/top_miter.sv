// -----------------------------------------------------------------------------
// top_miter.sv
// Top level against a mutated copy
// -----------------------------------------------------------------------------

module top_miter (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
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
  input  logic         pmu_cal_iso,
  input  logic         pmu_cal_rst_n,
  input  logic         pmu_cal_ack,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
`ifdef WITH_FRONTEND
  ,
  input  logic         sram_stale_u_fe_u_wt0_u_mem
`endif
);

  // ---------------------------------------------------------------------------
  // Power-up
  // ---------------------------------------------------------------------------

  // In the proof's first step both clocks are low and every register of
  // both tops shows one free value. rst_n is low in that step and the next,
  // in which the registers take their reset, and is free after them. The
  // core clock stays low in the second step too, so that its first edge
  // finds the core reset in effect, as at a power-up with rst_n low before
  // the clock starts: the core's memory reset asserts only at that edge.
  // Every other input is free from the start, the test controls too unless
  // the proof is of function mode alone.
  logic later;
  logic started;
  logic functional;
  logic core_clk;
  logic apb_clk;
  logic core_reset_n;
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

  assign core_clk     = clk & started;
  assign apb_clk      = pclk & later;
  assign core_reset_n = rst_n & started;

  // ---------------------------------------------------------------------------
  // Released and mutated tops
  // ---------------------------------------------------------------------------

  logic         s_pix_tready  [2];
  logic [63:0]  m_move_tdata  [2];
  logic         m_move_tvalid [2];
  logic         m_move_tlast  [2];
  logic [31:0]  prdata        [2];
  logic         pready        [2];
  logic         pslverr       [2];
  logic         pmu_cal_req   [2];
  logic [15:0]  scan_out      [2];

  orc_top u_orig (
    .clk           (core_clk),
    .pclk          (apb_clk),
    .rst_n         (core_reset_n),
    .presetn       (presetn),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tready  (s_pix_tready[0]),
    .m_move_tdata  (m_move_tdata[0]),
    .m_move_tvalid (m_move_tvalid[0]),
    .m_move_tlast  (m_move_tlast[0]),
    .m_move_tready (m_move_tready),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata[0]),
    .pready        (pready[0]),
    .pslverr       (pslverr[0]),
    .pmu_cal_iso   (pmu_cal_iso),
    .pmu_cal_rst_n (pmu_cal_rst_n),
    .pmu_cal_ack   (pmu_cal_ack),
    .pmu_cal_req   (pmu_cal_req[0]),
    .test_mode     (test_mode_used),
    .scan_en       (scan_en_used),
    .scan_in       (scan_in),
    .scan_out      (scan_out[0])
  );

  mut_orc_top u_mut (
    .clk           (core_clk),
    .pclk          (apb_clk),
    .rst_n         (core_reset_n),
    .presetn       (presetn),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tready  (s_pix_tready[1]),
    .m_move_tdata  (m_move_tdata[1]),
    .m_move_tvalid (m_move_tvalid[1]),
    .m_move_tlast  (m_move_tlast[1]),
    .m_move_tready (m_move_tready),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata[1]),
    .pready        (pready[1]),
    .pslverr       (pslverr[1]),
    .pmu_cal_iso   (pmu_cal_iso),
    .pmu_cal_rst_n (pmu_cal_rst_n),
    .pmu_cal_ack   (pmu_cal_ack),
    .pmu_cal_req   (pmu_cal_req[1]),
    .test_mode     (test_mode_used),
    .scan_en       (scan_en_used),
    .scan_in       (scan_in),
    .scan_out      (scan_out[1])
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 32; b++) begin : prdata_bit
    always_comb begin
      same : assert (prdata[0][b] == prdata[1][b]);
    end
  end

  for (genvar b = 0; b < 64; b++) begin : m_move_tdata_bit
    always_comb begin
      same : assert (m_move_tdata[0][b] == m_move_tdata[1][b]);
    end
  end

  for (genvar b = 0; b < 16; b++) begin : scan_out_bit
    always_comb begin
      same : assert (scan_out[0][b] == scan_out[1][b]);
    end
  end

  always_comb begin
    s_pix_tready_same  : assert (s_pix_tready[0] == s_pix_tready[1]);
    m_move_tvalid_same : assert (m_move_tvalid[0] == m_move_tvalid[1]);
    m_move_tlast_same  : assert (m_move_tlast[0] == m_move_tlast[1]);
    pready_same        : assert (pready[0] == pready[1]);
    pslverr_same       : assert (pslverr[0] == pslverr[1]);
    pmu_cal_req_same   : assert (pmu_cal_req[0] == pmu_cal_req[1]);
  end

  // ---------------------------------------------------------------------------
  // Witnesses
  // ---------------------------------------------------------------------------

  // Each must be reached by a trace in function mode after the power-up
  // reset, so that the proof is seen to cover the case it is about. The
  // script keeps only those named for the mutant.
  always_comb begin
    if (started && functional) begin
      // The partition out of reset with its clamps open and clock enabled
      reach_partition_ready : assert (!u_orig.cal_ready);

      // A partition clock edge while the partition reset is held
      reach_edge_in_reset : assert (!(u_orig.u_iso.pass && !u_orig.cal_rst_n));

      // The clamp of partition scan output 3 open
      reach_scan_clamp_open : assert (!u_orig.u_iso.g_clamp[73].u_clamp.enable);
    end
  end

`ifdef WITH_COMPARE

  // Lemmas
  // The compare's alive flag and the isolation registers leave the core
  // reset at the same edge, so while alive is low the partition reset is
  // held and the write-back valid the compare reads is low. The threshold
  // table's write data and lanes differ only while no write is issued to it.
  logic table_data_differs;

  assign table_data_differs = u_orig.u_cmp.thr_wdata != u_mut.u_cmp.thr_wdata
                            || u_orig.u_cmp.thr_lanes != u_mut.u_cmp.thr_lanes;

  always_comb begin
    if (later) begin
      lemma_alive_reset : assert (u_orig.u_cmp.alive
                                  || !u_orig.u_iso.pass_late && !u_orig.u_iso.u_rst_sync.meta
                                     && !u_orig.u_iso.u_rst_sync.q && !u_orig.u_iso.on_flag
                                     && !u_orig.u_iso.rst_request && !u_orig.u_iso.iso_open);
      lemma_data_unwritten : assert (!table_data_differs || !u_orig.u_cmp.thr_we);
    end
  end

  always_comb begin
    if (started && functional) begin
      // A write-back offered to the compare in a cycle of a threshold read
      reach_read_written : assert (!(u_orig.u_cmp.wb_valid && !u_orig.u_cmp.wb_fail
                                     && u_orig.u_cmp.thr_fetch_go));
    end
  end

`endif

`ifdef WITH_MOVELOG

  logic log_written = 1'b0;

  always_ff @(posedge core_clk) begin
    if (u_orig.u_mlw.u_log.write_enable) begin
      log_written <= 1'b1;
    end
  end

  always_comb begin
    if (started && functional) begin
      // A bus read of the loss log answered after a write to it
      reach_log_read_written : assert (!(log_written && u_orig.u_mlw.answer_read[1]));
    end
  end

`endif

`ifdef WITH_PARTITION

  logic pending_released;
  logic pending_mutated;
  logic pending_diverged = 1'b0;

  assign pending_released = u_orig.u_cal.g_lane[0].u_lane.u_scan.pending;
  assign pending_mutated  = u_mut.u_cal.g_lane[0].u_lane.u_scan.pending;

  // The mutated flag held a value of its own since power-up
  always_ff @(posedge core_clk) begin
    if (pending_released != pending_mutated) begin
      pending_diverged <= 1'b1;
    end
  end

  // Lemmas
  // The flags differ only while the partition reset synchronizer is not
  // releasing for good: its output is low, or high for one cycle with its
  // first stage low, after a reset pulse of one cycle in which the partition
  // clock stopped. A release that lasts comes with pass high in the cycle
  // before, so the partition takes a clock edge in reset, which clears the
  // mutated flag. The partition-on flag implies the registered isolation
  // request.
  always_comb begin
    lemma_pending_in_reset : assert (pending_released == pending_mutated
                                     || !(u_orig.u_iso.u_rst_sync.meta && u_orig.u_iso.u_rst_sync.q));
    if (later) begin
      lemma_on_open : assert (!u_orig.u_iso.on_flag || u_orig.u_iso.iso_open);
    end
  end

  always_comb begin
    if (started && functional) begin
      // The mutated flag differs from the released one while the partition
      // is in reset, and the partition is later released
      reach_pending_differs : assert (!(pending_released != pending_mutated && !u_orig.cal_rst_n));
      reach_released_after  : assert (!(pending_diverged && u_orig.cal_ready));

      // A refit command reaches the partition's boundary register
      reach_refit_command : assert (!u_orig.u_cal.refit_q);
    end
  end

`endif

`ifdef WITH_FRONTEND

  // Lemmas
  // Every reader of weight bank 0 takes its read register in the second
  // cycle after its own read: the prefetch's answer, the start copy's
  // refresh and the bus read. The beats' bypass takes the prefetch's answer
  // in the cycle it arrives, which the prefetch's credits ensure: the words
  // fetched and not yet taken are the frame's beats still to come, and two
  // are on their way ahead of the next beat while the fetch runs. Queue
  // entries past the count are free in the mutated copy. The input named for
  // bank 0 carries its stale flag, which the script that shares the SRAMs
  // drives.
  logic [1:0]  queue_count;
  logic        taken;
  logic [2:0]  held_now;
  logic [2:0]  held_next;
  logic [2:0]  held_all;
  logic        in_frame;
  logic [11:0] beat_next;
  logic [11:0] beat_owed;
  logic [11:0] word_next;
  logic        bank_read;
  logic        bank_pending;
  logic        bank_taken;

  assign queue_count = u_orig.u_fe.u_weights.queue_count;
  assign taken       = u_orig.u_fe.u_weights.take_next;
  assign held_now    = 3'(queue_count) + 3'(u_orig.u_fe.u_weights.rsp2_valid);
  assign held_next   = held_now + 3'(u_orig.u_fe.u_weights.rsp1_valid);
  assign held_all    = held_next + 3'(u_orig.u_fe.u_weights.req_valid);
  assign in_frame    = u_orig.u_fe.in_frame;
  assign beat_next   = {1'b0, u_orig.u_fe.next_line, u_orig.u_fe.next_beat};
  assign beat_owed   = (beat_next < 12'd2) ? 12'd2 : beat_next;
  assign word_next   = u_orig.u_fe.u_weights.fetch_on
                     ? {1'b0, u_orig.u_fe.u_weights.fetch_line, u_orig.u_fe.u_weights.fetch_beat}
                     : 12'd2048;

  assign bank_read    = u_orig.u_fe.u_weights.req_valid && u_orig.u_fe.u_weights.req_bank == 2'd0
                     || u_orig.u_fe.u_weights.refresh_req
                     || u_orig.u_fe.u_weights.access_valid && !u_orig.u_fe.u_weights.access_write
                        && u_orig.u_fe.u_weights.access_bank == 2'd0;
  assign bank_pending = u_orig.u_fe.u_weights.rsp1_valid && u_orig.u_fe.u_weights.rsp1_bank == 2'd0
                     || u_orig.u_fe.u_weights.refresh_rsp1
                     || u_orig.u_fe.u_weights.read1_valid && u_orig.u_fe.u_weights.read1_bank == 2'd0;
  assign bank_taken   = u_orig.u_fe.u_weights.rsp2_valid && u_orig.u_fe.u_weights.rsp2_bank_select[0]
                     || u_orig.u_fe.u_weights.refresh_rsp2
                     || u_orig.u_fe.u_weights.read2_valid && u_orig.u_fe.u_weights.read2_bank == 2'd0;

  always_comb begin
    if (later) begin
      lemma_credit_limit : assert (held_all <= 3'd3);
      lemma_queue_ready  : assert (u_orig.u_fe.u_weights.queue_ready == (queue_count != 2'd0));
      lemma_beat_index   : assert (!in_frame || beat_next != 12'd0);
      lemma_taken_index  : assert (!(taken && in_frame) || beat_next >= 12'd3);
      lemma_taken_held   : assert (!taken || held_now != 3'd0);
      lemma_beat_held    : assert (!(in_frame && beat_next >= 12'd2) || held_next >= 3'(taken) + 3'd1);
      lemma_words_owed   : assert (!in_frame || word_next - beat_owed == 12'(held_all - 3'(taken)));
      lemma_words_ahead  : assert (!(in_frame && u_orig.u_fe.u_weights.fetch_on)
                                   || held_all >= 3'(taken) + ((beat_next >= 12'd2) ? 3'd2 : 3'd1));
      lemma_bank_read    : assert (!bank_read
                                   || u_orig.u_fe.u_weights.bank_ce[0] && !u_orig.u_fe.u_weights.bank_we[0]);
      lemma_bank_issued  : assert (!bank_pending
                                   || u_orig.u_fe.u_wt0.read_issued && u_mut.u_fe.u_wt0.read_issued);
      lemma_bank_output  : assert (!bank_pending || !sram_stale_u_fe_u_wt0_u_mem);
      lemma_bank_data    : assert (!bank_taken || u_orig.u_fe.u_wt0.rdata == u_mut.u_fe.u_wt0.rdata);
      lemma_queue_head   : assert (queue_count < 2'd1
                                   || u_orig.u_fe.u_weights.g_queue[0].entry == u_mut.u_fe.u_weights.g_queue[0].entry);
      lemma_queue_middle : assert (queue_count < 2'd2
                                   || u_orig.u_fe.u_weights.g_queue[1].entry == u_mut.u_fe.u_weights.g_queue[1].entry);
      lemma_queue_tail   : assert (queue_count < 2'd3
                                   || u_orig.u_fe.u_weights.g_queue[2].entry == u_mut.u_fe.u_weights.g_queue[2].entry);
      lemma_beat_weights : assert (!u_orig.u_fe.stage_valid[1] || u_orig.u_fe.weights == u_mut.u_fe.weights);
    end
  end

  always_comb begin
    if (started && functional) begin
      // Bank 0's answer taken by a beat in the cycle it arrives, a bus read
      // of bank 0 answered, and the copies' read registers apart once the
      // start copy is loaded
      reach_weight_bypass   : assert (!(taken && !u_orig.u_fe.u_weights.queue_ready
                                        && u_orig.u_fe.u_weights.rsp2_bank_select[0]));
      reach_weight_bus_read : assert (!(u_orig.u_fe.u_weights.read2_valid
                                        && u_orig.u_fe.u_weights.read2_bank == 2'd0));
      reach_weight_differs  : assert (!(u_orig.u_fe.u_weights.primed
                                        && u_orig.u_fe.u_wt0.rdata != u_mut.u_fe.u_wt0.rdata));
    end
  end

`endif

endmodule
