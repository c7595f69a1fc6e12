// -----------------------------------------------------------------------------
// orc_compare.sv
// Threshold compare, image ring and planner records
// -----------------------------------------------------------------------------

module orc_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mem_n,
  input  logic        scan_en,

  // Count stream
  input  logic        cnt_valid,
  input  logic [4:0]  cnt_row,
  input  logic [3:0]  cnt_pair,
  input  logic [15:0] cnt_count0,
  input  logic [15:0] cnt_count1,

  // Frame events
  input  logic        row_begin,
  input  logic [4:0]  frm_row,
  input  logic        frm_start,
  input  logic [15:0] frm_number,
  input  logic        frm_good,
  input  logic        frm_error,
  input  logic [4:0]  frm_error_row,

  // Configuration
  input  logic [3:0]  cfg_target_sel,
  input  logic [2:0]  cfg_res_cols,

  // Threshold write-back
  input  logic        wb_valid,
  input  logic [9:0]  wb_site,
  input  logic [15:0] wb_threshold,
  input  logic        wb_fail,
  output logic        wb_ready,
  output logic        thr_write,

  // Register bus
  input  logic        bus_req,
  input  logic [15:0] bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        cmp_ack,
  output logic [31:0] cmp_rdata,
  output logic        cmp_err,

  // Planner records
  output logic        pl_valid,
  output logic [1:0]  pl_kind,
  output logic [4:0]  pl_row,
  output logic [15:0] pl_frame,
  output logic [31:0] pl_occ,
  output logic [31:0] pl_tgt,
  output logic [2:0]  pl_res_cols,
  output logic [31:0] pl_loss,
  output logic        pl_error,
  output logic        pl_no_ref,

  // Replan results
  input  logic        pr_valid,
  input  logic [1:0]  pr_kind,
  input  logic [31:0] pr_src,
  input  logic [31:0] pr_dst,

  // Reference image
  output logic        ref_valid,
  output logic [2:0]  ref_slot
);

  localparam logic [1:0] KIND_PLAN   = 2'd0;
  localparam logic [1:0] KIND_REPLAN = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;

  localparam logic [1:0] MEM_THR     = 2'd0;
  localparam logic [1:0] MEM_TGT     = 2'd1;
  localparam logic [1:0] MEM_OCC     = 2'd2;

  // ---------------------------------------------------------------------------
  // Frame and image ring
  // ---------------------------------------------------------------------------

  logic        frame_on;
  logic [15:0] frame_number;
  logic [3:0]  frame_sel;
  logic [2:0]  frame_res;
  logic        frame_no_ref;
  logic [2:0]  write_slot;
  logic [3:0]  ref_sel;
  logic [2:0]  ref_res;
  logic        frame_end;
  logic        ref_valid_next;
  logic [2:0]  ref_slot_next;

  // An end and a start can share a cycle, and the end is taken first.
  assign frame_end      = frm_good | frm_error;
  assign ref_valid_next = ref_valid | frm_good;
  assign ref_slot_next  = frm_good ? write_slot : ref_slot;

  logic ring_clk;
  logic frame_clk;

  // Ring advance on a good frame only
  // A gate in front of flops with a reset also opens while rst_n is low,
  // because the simulators apply an asynchronous reset only on its falling
  // edge and rst_n can be low from the first cycle.
  orc_clock_gate u_gate_ring (
    .clk     (clk),
    .en      (frm_good | ~rst_n),
    .test_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_slot  <= '0;
      ref_sel   <= '0;
      ref_res   <= '0;
    end else begin
      ref_valid <= 1'b1;
      ref_slot  <= write_slot;
      ref_sel   <= frame_sel;
      ref_res   <= frame_res;
    end
  end

  // Frame start
  orc_clock_gate u_gate_frame (
    .clk     (clk),
    .en      (frm_start | ~rst_n),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      frame_sel    <= '0;
      frame_res    <= '0;
      frame_no_ref <= 1'b1;
      write_slot   <= '0;
    end else begin
      frame_number <= frm_number;
      frame_sel    <= cfg_target_sel;
      frame_res    <= cfg_res_cols;
      frame_no_ref <= ~ref_valid_next;
      write_slot   <= ref_valid_next ? ref_slot_next + 3'd1 : 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_on <= 1'b0;
    end else if (frm_start) begin
      frame_on <= 1'b1;
    end else if (frame_end) begin
      frame_on <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Row prefetch
  // ---------------------------------------------------------------------------

  // Each site row reads its eight threshold words, the frame's mask row and,
  // with a reference, the reference mask and image rows. All of it lands
  // within a few cycles of the row's first beat, long before its counts.
  logic [4:0] row_index;
  logic       thr_fetch_on;
  logic [2:0] thr_fetch_word;
  logic       want_tgt_cur;
  logic       want_tgt_ref;
  logic       want_img;
  logic       thr_fetch_go;
  logic       tgt_fetch_go;
  logic       tgt_fetch_ref;
  logic       occ_fetch_go;
  logic       row_done;

  assign thr_fetch_go  = thr_fetch_on;
  assign tgt_fetch_go  = want_tgt_cur | (want_tgt_ref & ~frame_no_ref);
  assign tgt_fetch_ref = ~want_tgt_cur;
  assign occ_fetch_go  = want_img & ~frame_no_ref & ~row_done;

  logic fetch_clk;

  orc_clock_gate u_gate_fetch (
    .clk     (clk),
    .en      (row_begin | thr_fetch_go | tgt_fetch_go | occ_fetch_go | ~rst_n),
    .test_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_index      <= '0;
      thr_fetch_on   <= 1'b0;
      thr_fetch_word <= '0;
      want_tgt_cur   <= 1'b0;
      want_tgt_ref   <= 1'b0;
      want_img       <= 1'b0;
    end else if (row_begin) begin
      row_index      <= frm_row;
      thr_fetch_on   <= 1'b1;
      thr_fetch_word <= '0;
      want_tgt_cur   <= 1'b1;
      want_tgt_ref   <= 1'b1;
      want_img       <= 1'b1;
    end else begin
      if (thr_fetch_go) begin
        thr_fetch_on   <= thr_fetch_word != 3'd7;
        thr_fetch_word <= thr_fetch_word + 3'd1;
      end
      if (tgt_fetch_go && !tgt_fetch_ref) begin
        want_tgt_cur <= 1'b0;
      end
      if (tgt_fetch_go && tgt_fetch_ref) begin
        want_tgt_ref <= 1'b0;
      end
      if (occ_fetch_go) begin
        want_img <= 1'b0;
      end
    end
  end

  // Reads in flight, dropped by a new row
  logic       thr_req;
  logic [2:0] thr_req_word;
  logic       thr_rsp1;
  logic [2:0] thr_rsp1_word;
  logic       thr_rsp2;
  logic [2:0] thr_rsp2_word;
  logic       tgt_req;
  logic       tgt_req_ref;
  logic       tgt_rsp1;
  logic       tgt_rsp1_ref;
  logic       tgt_rsp2;
  logic       tgt_rsp2_ref;
  logic       img_req;
  logic       img_rsp1;
  logic       img_rsp2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_req  <= 1'b0;
      thr_rsp1 <= 1'b0;
      thr_rsp2 <= 1'b0;
      tgt_req  <= 1'b0;
      tgt_rsp1 <= 1'b0;
      tgt_rsp2 <= 1'b0;
      img_req  <= 1'b0;
      img_rsp1 <= 1'b0;
      img_rsp2 <= 1'b0;
    end else begin
      thr_req  <= thr_fetch_go & ~row_begin;
      thr_rsp1 <= thr_req & ~row_begin;
      thr_rsp2 <= thr_rsp1 & ~row_begin;
      tgt_req  <= tgt_fetch_go & ~row_begin;
      tgt_rsp1 <= tgt_req & ~row_begin;
      tgt_rsp2 <= tgt_rsp1 & ~row_begin;
      img_req  <= occ_fetch_go & ~row_begin;
      img_rsp1 <= img_req & ~row_begin;
      img_rsp2 <= img_rsp1 & ~row_begin;
    end
  end

  always_ff @(posedge clk) begin
    thr_req_word  <= thr_fetch_word;
    thr_rsp1_word <= thr_req_word;
    thr_rsp2_word <= thr_rsp1_word;
    tgt_req_ref   <= tgt_fetch_ref;
    tgt_rsp1_ref  <= tgt_req_ref;
    tgt_rsp2_ref  <= tgt_rsp1_ref;
  end

  // ---------------------------------------------------------------------------
  // Register bus request
  // ---------------------------------------------------------------------------

  logic        bus_select;
  logic        bus_pending;
  logic [1:0]  bus_mem;
  logic        bus_is_write;
  logic [8:0]  bus_offset;
  logic [31:0] bus_data;
  logic [3:0]  bus_mask;
  logic        bus_half;
  logic        bus_locked;
  logic        bus_refuse;
  logic        bus_thr_go;
  logic        bus_tgt_go;
  logic        bus_occ_go;
  logic        bus_go;

  assign bus_select = bus_req & ((bus_addr[15:12] == 4'h1) | (bus_addr[15:10] == 6'b001000));
  assign bus_mask   = bus_offset[8:5];
  assign bus_half   = bus_offset[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_pending <= 1'b0;
    end else if (bus_select) begin
      bus_pending <= 1'b1;
    end else if (bus_go || bus_refuse) begin
      bus_pending <= 1'b0;
    end
  end

  logic bus_clk;

  orc_clock_gate u_gate_bus (
    .clk     (clk),
    .en      (bus_select),
    .test_en (scan_en),
    .gclk    (bus_clk)
  );

  // Word offset of each window
  always_ff @(posedge bus_clk) begin
    bus_mem      <= (bus_addr[15:12] == 4'h1) ? (bus_addr[11] ? MEM_TGT : MEM_THR) : MEM_OCC;
    bus_is_write <= bus_write;
    bus_offset   <= (bus_addr[15:12] == 4'h1) ? bus_addr[10:2] : {1'b0, bus_addr[9:2]};
    bus_data     <= bus_wdata;
  end

  // Masks in use by the frame and its reference
  assign bus_locked = (frame_on & (bus_mask == frame_sel)) | (ref_valid & (bus_mask == ref_sel));
  assign bus_refuse = bus_pending & (bus_mem == MEM_TGT) & bus_is_write & bus_locked;

  // ---------------------------------------------------------------------------
  // Threshold table
  // ---------------------------------------------------------------------------

  // Prefetch, then write-back, then the bus
  logic        alive;
  logic        wb_write;
  logic        thr_ce;
  logic        thr_we;
  logic [7:0]  thr_addr;
  logic [3:0]  thr_lanes;
  logic [31:0] thr_wdata;
  logic [63:0] thr_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  assign wb_ready   = alive & ~thr_fetch_go;
  assign wb_write   = wb_valid & wb_ready & ~wb_fail;
  assign bus_thr_go = bus_pending & (bus_mem == MEM_THR) & ~thr_fetch_go & ~wb_write;

  always_ff @(posedge clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      thr_ce <= 1'b0;
      thr_we <= 1'b0;
    end else begin
      thr_ce <= thr_fetch_go | wb_write | bus_thr_go;
      thr_we <= ~thr_fetch_go & (wb_write | (bus_thr_go & bus_is_write));
    end
  end

  logic thr_addr_clk;
  logic thr_data_clk;

  orc_clock_gate u_gate_thr_addr (
    .clk     (clk),
    .en      (thr_fetch_go | wb_write | bus_thr_go),
    .test_en (scan_en),
    .gclk    (thr_addr_clk)
  );

  always_ff @(posedge thr_addr_clk) begin
    if (thr_fetch_go) begin
      thr_addr <= {row_index, thr_fetch_word};
    end else if (wb_write) begin
      thr_addr <= wb_site[9:2];
    end else begin
      thr_addr <= bus_offset[8:1];
    end
  end

  orc_clock_gate u_gate_thr_data (
    .clk     (clk),
    .en      (wb_write | bus_thr_go),
    .test_en (scan_en),
    .gclk    (thr_data_clk)
  );

  always_ff @(posedge thr_data_clk) begin
    if (wb_write) begin
      thr_lanes <= 4'b0001 << wb_site[1:0];
      thr_wdata <= {wb_threshold, wb_threshold};
    end else begin
      thr_lanes <= bus_half ? 4'b1100 : 4'b0011;
      thr_wdata <= bus_data;
    end
  end

  assign thr_write = thr_we;

  orc_sram_256x64 u_thr (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (thr_ce),
    .we      (thr_we),
    .addr    (thr_addr),
    .wdata   ({thr_wdata, thr_wdata}),
    .wmask   ({{16{thr_lanes[3]}}, {16{thr_lanes[2]}}, {16{thr_lanes[1]}}, {16{thr_lanes[0]}}}),
    .rdata   (thr_rdata)
  );

  // ---------------------------------------------------------------------------
  // Target masks
  // ---------------------------------------------------------------------------

  // Word m*16 + r/2 holds rows r and r+1 of mask m
  logic        tgt_ce;
  logic        tgt_we;
  logic [7:0]  tgt_addr;
  logic [63:0] tgt_rdata;

  assign bus_tgt_go = bus_pending & (bus_mem == MEM_TGT) & ~tgt_fetch_go & ~bus_refuse;

  always_ff @(posedge clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      tgt_ce <= 1'b0;
      tgt_we <= 1'b0;
    end else begin
      tgt_ce <= tgt_fetch_go | bus_tgt_go;
      tgt_we <= ~tgt_fetch_go & bus_tgt_go & bus_is_write;
    end
  end

  logic tgt_addr_clk;

  orc_clock_gate u_gate_tgt_addr (
    .clk     (clk),
    .en      (tgt_fetch_go | bus_tgt_go),
    .test_en (scan_en),
    .gclk    (tgt_addr_clk)
  );

  always_ff @(posedge tgt_addr_clk) begin
    if (tgt_fetch_go) begin
      tgt_addr <= {tgt_fetch_ref ? ref_sel : frame_sel, row_index[4:1]};
    end else begin
      tgt_addr <= bus_offset[8:1];
    end
  end

  orc_sram_256x64 u_tgt (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tgt_ce),
    .we      (tgt_we),
    .addr    (tgt_addr),
    .wdata   ({bus_data, bus_data}),
    .wmask   ({{32{bus_half}}, {32{~bus_half}}}),
    .rdata   (tgt_rdata)
  );

  // ---------------------------------------------------------------------------
  // Occupancy images
  // ---------------------------------------------------------------------------

  // Row write, then the reference read, then the bus
  logic        occ_ce;
  logic        occ_we;
  logic        occ_from_row;
  logic [7:0]  occ_addr;
  logic [31:0] occ_rdata;

  assign bus_occ_go = bus_pending & (bus_mem == MEM_OCC) & ~row_done & ~occ_fetch_go;

  always_ff @(posedge clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      occ_ce       <= 1'b0;
      occ_we       <= 1'b0;
      occ_from_row <= 1'b0;
    end else begin
      occ_ce       <= row_done | occ_fetch_go | bus_occ_go;
      occ_we       <= row_done | (bus_occ_go & bus_is_write);
      occ_from_row <= row_done;
    end
  end

  logic occ_addr_clk;

  orc_clock_gate u_gate_occ_addr (
    .clk     (clk),
    .en      (row_done | occ_fetch_go | bus_occ_go),
    .test_en (scan_en),
    .gclk    (occ_addr_clk)
  );

  always_ff @(posedge occ_addr_clk) begin
    if (row_done) begin
      occ_addr <= {write_slot, cnt_row};
    end else if (occ_fetch_go) begin
      occ_addr <= {ref_slot, row_index};
    end else begin
      occ_addr <= bus_offset[7:0];
    end
  end

  // The row write takes its data from the plan record, which holds it
  // through the write.
  orc_sram_256x32 u_occ (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (occ_ce),
    .we      (occ_we),
    .addr    (occ_addr),
    .wdata   (occ_from_row ? pl_occ : bus_data),
    .wmask   ('1),
    .rdata   (occ_rdata)
  );

  // ---------------------------------------------------------------------------
  // Row registers
  // ---------------------------------------------------------------------------

  logic [31:0] tgt_cur;
  logic [31:0] tgt_ref;
  logic [31:0] img_ref;
  logic [31:0] tgt_row;
  logic        have_tgt_ref;
  logic        have_img;

  assign tgt_row = row_index[0] ? tgt_rdata[63:32] : tgt_rdata[31:0];

  logic        tgt_cur_clk;
  logic        tgt_ref_clk;
  logic        img_ref_clk;

  orc_clock_gate u_gate_tgt_cur (
    .clk     (clk),
    .en      (tgt_rsp2 & ~tgt_rsp2_ref),
    .test_en (scan_en),
    .gclk    (tgt_cur_clk)
  );

  orc_clock_gate u_gate_tgt_ref (
    .clk     (clk),
    .en      (tgt_rsp2 & tgt_rsp2_ref),
    .test_en (scan_en),
    .gclk    (tgt_ref_clk)
  );

  orc_clock_gate u_gate_img_ref (
    .clk     (clk),
    .en      (img_rsp2),
    .test_en (scan_en),
    .gclk    (img_ref_clk)
  );

  always_ff @(posedge tgt_cur_clk) begin
    tgt_cur <= tgt_row;
  end

  always_ff @(posedge tgt_ref_clk) begin
    tgt_ref <= tgt_row;
  end

  always_ff @(posedge img_ref_clk) begin
    img_ref <= occ_rdata;
  end

  // ---------------------------------------------------------------------------
  // Replan of the reference row
  // ---------------------------------------------------------------------------

  // The planner answers in order at a fixed latency, so one replan is kept in
  // flight. A result that returns after its row was dropped is discarded.
  logic        need_replan;
  logic        replan_ready;
  logic        replan_send;
  logic        replan_wait;
  logic        replan_drop;
  logic        replan_result;
  logic [31:0] expected;

  assign replan_ready  = need_replan & ~frame_no_ref & have_img & have_tgt_ref & ~replan_wait;
  assign replan_send   = replan_ready & ~row_begin & ~row_done & ~frame_end;
  assign replan_result = pr_valid & (pr_kind == KIND_REPLAN) & replan_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_replan  <= 1'b0;
      have_tgt_ref <= 1'b0;
      have_img     <= 1'b0;
      replan_wait  <= 1'b0;
      replan_drop  <= 1'b0;
    end else begin
      if (row_begin) begin
        need_replan  <= 1'b1;
        have_tgt_ref <= 1'b0;
        have_img     <= 1'b0;
      end else begin
        if (replan_send) begin
          need_replan <= 1'b0;
        end
        if (tgt_rsp2 && tgt_rsp2_ref) begin
          have_tgt_ref <= 1'b1;
        end
        if (img_rsp2) begin
          have_img <= 1'b1;
        end
      end

      if (replan_send) begin
        replan_wait <= 1'b1;
      end else if (replan_result) begin
        replan_wait <= 1'b0;
      end

      if (replan_result) begin
        replan_drop <= 1'b0;
      end else if (row_begin && replan_wait) begin
        replan_drop <= 1'b1;
      end
    end
  end

  logic expected_clk;

  orc_clock_gate u_gate_expected (
    .clk     (clk),
    .en      (replan_result & ~replan_drop),
    .test_en (scan_en),
    .gclk    (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    expected <= (img_ref & ~pr_src) | pr_dst;
  end

  // ---------------------------------------------------------------------------
  // Compare and row assembly
  // ---------------------------------------------------------------------------

  logic        occupied0;
  logic        occupied1;
  logic [31:0] occ_row;
  logic [31:0] occ_next;
  logic [31:0] loss_next;

  orc_compare_thresholds u_limits (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (thr_rsp2),
    .load_word (thr_rsp2_word),
    .load_data (thr_rdata),
    .pair      (cnt_pair),
    .count0    (cnt_count0),
    .count1    (cnt_count1),
    .occupied0 (occupied0),
    .occupied1 (occupied1)
  );

  always_comb begin
    occ_next                 = occ_row;
    occ_next[2*cnt_pair]     = occupied0;
    occ_next[2*cnt_pair + 1] = occupied1;
  end

  assign row_done  = cnt_valid & (cnt_pair == 4'd15);
  assign loss_next = frame_no_ref ? 32'd0 : expected & ~occ_next;

  logic occ_row_clk;

  orc_clock_gate u_gate_occ_row (
    .clk     (clk),
    .en      (cnt_valid),
    .test_en (scan_en),
    .gclk    (occ_row_clk)
  );

  always_ff @(posedge occ_row_clk) begin
    occ_row <= occ_next;
  end

  // ---------------------------------------------------------------------------
  // Planner records
  // ---------------------------------------------------------------------------

  // A row's plan leaves in the cycle after its last counts. Plan and end
  // records never meet, because an end is reported at least one cycle after
  // the frame's last counts and the next counts follow a new start.
  logic record_load;
  logic record_clk;

  assign record_load = row_done | frame_end | replan_send;

  orc_clock_gate u_gate_record (
    .clk     (clk),
    .en      (record_load),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_kind     <= KIND_PLAN;
      pl_row      <= '0;
      pl_frame    <= '0;
      pl_tgt      <= '0;
      pl_res_cols <= '0;
      pl_loss     <= '0;
      pl_error    <= 1'b0;
      pl_no_ref   <= 1'b0;
    end else if (row_done) begin
      pl_kind     <= KIND_PLAN;
      pl_row      <= cnt_row;
      pl_frame    <= frame_number;
      pl_tgt      <= tgt_cur;
      pl_res_cols <= frame_res;
      pl_loss     <= loss_next;
      pl_error    <= 1'b0;
      pl_no_ref   <= frame_no_ref;
    end else if (frame_end) begin
      pl_kind     <= KIND_END;
      pl_row      <= frm_error ? frm_error_row : 5'd0;
      pl_frame    <= frame_number;
      pl_tgt      <= '0;
      pl_res_cols <= '0;
      pl_loss     <= '0;
      pl_error    <= frm_error;
      pl_no_ref   <= frame_no_ref;
    end else begin
      pl_kind     <= KIND_REPLAN;
      pl_row      <= row_index;
      pl_frame    <= frame_number;
      pl_tgt      <= tgt_ref;
      pl_res_cols <= ref_res;
      pl_loss     <= '0;
      pl_error    <= 1'b0;
      pl_no_ref   <= 1'b0;
    end
  end

  // The row's image is also the image memory's write data
  always_ff @(posedge record_clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      pl_occ <= '0;
    end else if (row_done) begin
      pl_occ <= occ_next;
    end else if (frame_end) begin
      pl_occ <= '0;
    end else begin
      pl_occ <= img_ref;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_valid <= 1'b0;
    end else begin
      pl_valid <= record_load;
    end
  end

  record_order : assert property (@(posedge clk) disable iff (!alive) !(row_done && frame_end));

  // ---------------------------------------------------------------------------
  // Register bus response
  // ---------------------------------------------------------------------------

  logic       access_valid;
  logic       access_write;
  logic [1:0] access_mem;
  logic       access_half;
  logic       read1_valid;
  logic [1:0] read1_mem;
  logic       read1_half;
  logic       read2_valid;
  logic [1:0] read2_mem;
  logic       read2_half;
  logic [63:0] read_word;
  logic [31:0] read_data;

  assign bus_go    = bus_thr_go | bus_tgt_go | bus_occ_go;
  assign read_word = (read2_mem == MEM_THR) ? thr_rdata : tgt_rdata;

  always_comb begin
    if (read2_mem == MEM_OCC) begin
      read_data = occ_rdata;
    end else if (read2_half) begin
      read_data = read_word[63:32];
    end else begin
      read_data = read_word[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read1_valid  <= 1'b0;
      read2_valid  <= 1'b0;
      cmp_ack      <= 1'b0;
      cmp_err      <= 1'b0;
      cmp_rdata    <= '0;
    end else begin
      access_valid <= bus_go;
      read1_valid  <= access_valid & ~access_write;
      read2_valid  <= read1_valid;
      cmp_ack      <= (access_valid & access_write) | read2_valid | bus_refuse;
      cmp_err      <= bus_refuse;
      cmp_rdata    <= read2_valid ? read_data : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= bus_is_write;
    access_mem   <= bus_mem;
    access_half  <= bus_half;
    read1_mem    <= access_mem;
    read1_half   <= access_half;
    read2_mem    <= read1_mem;
    read2_half   <= read1_half;
  end

endmodule
