// -----------------------------------------------------------------------------
// counter_check.sv
// Saturation of LOSS_COUNT and REFIT_CYCLES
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

// -----------------------------------------------------------------------------
// LOSS_COUNT in the move and loss-log writer
// -----------------------------------------------------------------------------

// Every input of the writer is free and so is its start state, so the
// properties hold in every state, reachable or not. A loss entry is a cycle
// in which the writer writes the loss log.
module loss_check (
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

  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  logic [15:0] loss_count;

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
    .m_move_tdata  (),
    .m_move_tvalid (),
    .m_move_tlast  (),
    .m_move_tready (m_move_tready),
    .hold_out      (),
    .bus_req       (bus_req),
    .bus_addr      (bus_addr),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .mlw_ack       (),
    .mlw_rdata     (),
    .loss_count    (loss_count),
    .loss_pointer  (),
    .loss_wrapped  (),
    .unfilled_last (),
    .stats_clear   (stats_clear)
  );

  // Previous cycle
  logic        sampled = 1'b0;
  logic        reset_before;
  logic        entry_before;
  logic        clear_before;
  logic [15:0] count_before;

  always_ff @(posedge clk) begin
    sampled      <= 1'b1;
    reset_before <= !rst_n;
    entry_before <= u_mlw.loss_go;
    clear_before <= stats_clear;
    count_before <= loss_count;
  end

  always_comb begin
    if (!rst_n) begin
      loss_reset : assert (loss_count == 16'd0);
    end
    if (sampled && rst_n && !reset_before) begin
      // Held at 65,535 by further entries
      if (count_before == COUNT_MAX && !clear_before) begin
        loss_held : assert (loss_count == COUNT_MAX);
      end

      // One more for each entry below it
      if (count_before != COUNT_MAX && entry_before && !clear_before) begin
        loss_counted : assert (loss_count == count_before + 16'd1);
      end

      // Unchanged without an entry
      if (!entry_before && !clear_before) begin
        loss_kept : assert (loss_count == count_before);
      end

      // STATS_CLEAR wins over an entry in its cycle
      if (clear_before) begin
        loss_cleared : assert (loss_count == 16'd0);
      end
    end
  end

`ifdef REACH
  // A loss entry written while the count stands at 65,535
  always_comb begin
    if (sampled && rst_n && !reset_before) begin
      reach_loss_full : assert (!(count_before == COUNT_MAX && entry_before && !clear_before));
    end
  end
`endif

endmodule

// -----------------------------------------------------------------------------
// REFIT_CYCLES in the core register file
// -----------------------------------------------------------------------------

// Every input of the register file is free and so is its start state. The
// refit counter runs while a refit runs with the partition ready, and
// REFIT_CYCLES is latched by the write-back that completes the refit, the
// one that sets REFIT_DONE.
module refit_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:2] addr,
  input  logic        write,
  input  logic [19:0] wdata,
  input  logic        write_strobe,
  input  logic        cal_ready,
  input  logic        st_clearing,
  input  logic [7:0]  st_hist_frames,
  input  logic        frame_active,
  input  logic        frm_start,
  input  logic [15:0] frm_number,
  input  logic [15:0] framing_errors,
  input  logic [15:0] loss_count,
  input  logic [8:0]  loss_pointer,
  input  logic        loss_wrapped,
  input  logic [10:0] unfilled_last,
  input  logic        ref_valid,
  input  logic [2:0]  ref_slot,
  input  logic        wb_valid,
  input  logic        wb_ready,
  input  logic        wb_fail
);

  localparam logic [19:0] CYCLES_MAX = 20'hFFFFF;

  orc_apb_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .addr            (addr),
    .write           (write),
    .wdata           (wdata),
    .write_strobe    (write_strobe),
    .hit             (),
    .err             (),
    .rdata           (),
    .cfg_target_sel  (),
    .cfg_res_cols    (),
    .cfg_hist_en     (),
    .cfg_cal_req     (),
    .cfg_count_shift (),
    .cfg_bin_base    (),
    .cfg_bin_shift   (),
    .cmd_refit       (),
    .cmd_clear       (),
    .stats_clear     (),
    .cal_ready       (cal_ready),
    .st_clearing     (st_clearing),
    .st_hist_frames  (st_hist_frames),
    .frame_active    (frame_active),
    .frm_start       (frm_start),
    .frm_number      (frm_number),
    .framing_errors  (framing_errors),
    .loss_count      (loss_count),
    .loss_pointer    (loss_pointer),
    .loss_wrapped    (loss_wrapped),
    .unfilled_last   (unfilled_last),
    .ref_valid       (ref_valid),
    .ref_slot        (ref_slot),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_fail         (wb_fail)
  );

  logic [19:0] count;
  logic [19:0] cycles;
  logic        running;
  logic        start;
  logic        completed;

  assign count     = u_regs.refit_count;
  assign cycles    = u_regs.refit_cycles;
  assign running   = u_regs.refit_busy & cal_ready;
  assign start     = u_regs.refit_start;
  assign completed = running & ~start & u_regs.wb_accept
                   & (u_regs.refit_sites == 11'(orc_apb_pkg::REFIT_SITES - 1));

  // Previous cycle
  logic        sampled = 1'b0;
  logic        reset_before;
  logic        running_before;
  logic        start_before;
  logic        completed_before;
  logic [19:0] count_before;
  logic [19:0] cycles_before;

  always_ff @(posedge clk) begin
    sampled          <= 1'b1;
    reset_before     <= !rst_n;
    running_before   <= running;
    start_before     <= start;
    completed_before <= completed;
    count_before     <= count;
    cycles_before    <= cycles;
  end

  always_comb begin
    if (!rst_n) begin
      refit_reset : assert (count == 20'd0 && cycles == 20'd0);
    end
    if (sampled && rst_n && !reset_before) begin
      // The refit counter holds at 1,048,575 while the refit runs on
      if (count_before == CYCLES_MAX && !start_before) begin
        count_held : assert (count == CYCLES_MAX);
      end

      // One more for each running cycle below it
      if (count_before != CYCLES_MAX && running_before && !start_before) begin
        count_counted : assert (count == count_before + 20'd1);
      end

      // Unchanged while the refit does not run
      if (!running_before && !start_before) begin
        count_kept : assert (count == count_before);
      end

      // REFIT_START starts it again from 0
      if (start_before) begin
        count_restarted : assert (count == 20'd0);
      end

      // REFIT_CYCLES is latched at the refit's last write-back, one more
      // than the count and saturating at 1,048,575
      if (completed_before) begin
        cycles_latched : assert (cycles == ((count_before == CYCLES_MAX) ? CYCLES_MAX
                                                                          : count_before + 20'd1));
      end

      // and holds at any other time, 1,048,575 included
      if (!completed_before) begin
        cycles_kept : assert (cycles == cycles_before);
      end
    end
  end

`ifdef REACH
  // A refit ends with its counter at 1,048,575
  always_comb begin
    if (sampled && rst_n && !reset_before) begin
      reach_cycles_full : assert (!(completed_before && count_before == CYCLES_MAX));
    end
  end
`endif

endmodule
