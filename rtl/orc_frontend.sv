// -----------------------------------------------------------------------------
// orc_frontend.sv
// Pixel framing, weighting and site counts
// -----------------------------------------------------------------------------

module orc_frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_mem_n,
  input  logic         scan_en,

  // Pixel stream
  input  logic [127:0] s_pix_tdata,
  input  logic         s_pix_tvalid,
  input  logic         s_pix_tuser,
  input  logic         s_pix_tlast,
  output logic         s_pix_tready,
  input  logic         hold_in,

  // Configuration
  input  logic [3:0]   cfg_count_shift,

  // Register bus
  input  logic         bus_req,
  input  logic [15:0]  bus_addr,
  input  logic         bus_write,
  input  logic [31:0]  bus_wdata,
  output logic         fe_ack,
  output logic [31:0]  fe_rdata,

  // Count stream
  output logic         cnt_valid,
  output logic [4:0]   cnt_row,
  output logic [3:0]   cnt_pair,
  output logic [15:0]  cnt_count0,
  output logic [15:0]  cnt_count1,

  // Frame events
  output logic         row_begin,
  output logic [4:0]   frm_row,
  output logic         frm_start,
  output logic [15:0]  frm_number,
  output logic         frm_good,
  output logic         frm_error,
  output logic [4:0]   frm_error_row,

  // Status
  output logic         frame_active,
  output logic [15:0]  framing_errors,
  input  logic         stats_clear
);

  localparam int STAGES = 4;

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  logic       in_frame;
  logic [6:0] next_line;
  logic [3:0] next_beat;

  logic       handshake;
  logic       frame_first;
  logic       frame_cut;
  logic       beat_in;
  logic [6:0] beat_line;
  logic [3:0] beat_index;
  logic       beat_row_end;
  logic       beat_ok;
  logic       beat_bad;
  logic       frame_done;
  logic       beat_head;
  logic       beat_second;

  assign handshake    = s_pix_tvalid & s_pix_tready;
  assign frame_first  = handshake & s_pix_tuser;
  assign frame_cut    = frame_first & in_frame;
  assign beat_in      = handshake & (s_pix_tuser | in_frame);
  assign beat_line    = s_pix_tuser ? 7'd0 : next_line;
  assign beat_index   = s_pix_tuser ? 4'd0 : next_beat;
  assign beat_row_end = &beat_index;
  assign beat_ok      = beat_in & (s_pix_tlast == beat_row_end);
  assign beat_bad     = beat_in & (s_pix_tlast != beat_row_end);
  assign frame_done   = beat_ok & (&beat_line) & beat_row_end;

  // Beats (0,0) and (0,1) take their weights from the start copy.
  assign beat_head    = beat_ok & s_pix_tuser;
  assign beat_second  = beat_ok & ~s_pix_tuser & (next_line == 7'd0) & (next_beat == 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame  <= 1'b0;
      next_line <= '0;
      next_beat <= '0;
    end else if (beat_in) begin
      in_frame               <= beat_ok & ~frame_done;
      {next_line, next_beat} <= {beat_line, beat_index} + 11'd1;
    end
  end

  assign frame_active = in_frame;

  // Ready
  logic weights_primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_pix_tready <= 1'b0;
    end else begin
      s_pix_tready <= weights_primed & ~hold_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat pipeline
  // ---------------------------------------------------------------------------

  // Stage k holds a beat in cycle k after its handshake.
  logic [3:1]           stage_valid;
  logic [STAGES:1]      stage_start;
  logic [STAGES:1]      stage_cut;
  logic [STAGES:1]      stage_bad;
  logic [STAGES:1]      stage_done;
  logic [STAGES:1]      stage_row_first;
  logic [STAGES:1][4:0] stage_row;
  logic [STAGES:1][4:0] stage_cut_row;
  logic [3:1][3:0]      stage_pair;
  logic [3:1][1:0]      stage_quarter;
  logic                 stage_head;
  logic                 stage_second;
  logic [127:0]         pixels;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid     <= '0;
      stage_start     <= '0;
      stage_cut       <= '0;
      stage_bad       <= '0;
      stage_done      <= '0;
      stage_row_first <= '0;
      stage_head      <= 1'b0;
      stage_second    <= 1'b0;
    end else begin
      stage_valid     <= {stage_valid[2:1], beat_ok};
      stage_start     <= {stage_start[STAGES-1:1], frame_first};
      stage_cut       <= {stage_cut[STAGES-1:1], frame_cut};
      stage_bad       <= {stage_bad[STAGES-1:1], beat_bad};
      stage_done      <= {stage_done[STAGES-1:1], frame_done};
      stage_row_first <= {stage_row_first[STAGES-1:1],
                          beat_ok & (beat_index == 4'd0) & (beat_line[1:0] == 2'd0)};
      stage_head      <= beat_head;
      stage_second    <= beat_second;
    end
  end

  always_ff @(posedge clk) begin
    stage_row     <= {stage_row[STAGES-1:1], beat_line[6:2]};
    stage_cut_row <= {stage_cut_row[STAGES-1:1], next_line[6:2]};
    stage_pair    <= {stage_pair[2:1], beat_index};
    stage_quarter <= {stage_quarter[2:1], beat_line[1:0]};
  end

  // Input register
  logic pixels_clk;

  orc_clock_gate u_gate_pixels (
    .clk     (clk),
    .en      (handshake),
    .test_en (scan_en),
    .gclk    (pixels_clk)
  );

  always_ff @(posedge pixels_clk) begin
    pixels <= s_pix_tdata;
  end

  // ---------------------------------------------------------------------------
  // Weight map
  // ---------------------------------------------------------------------------

  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][8:0]  bank_addr;
  logic [63:0]      bank_wdata;
  logic [63:0]      bank_wmask;
  logic [3:0][63:0] bank_rdata;
  logic [63:0]      weights;

  orc_frontend_weights u_weights (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_mem_n   (rst_mem_n),
    .scan_en     (scan_en),
    .restart     (frame_first),
    .take_first  (stage_head),
    .take_second (stage_second),
    .take_next   (stage_valid[1] & ~stage_head & ~stage_second),
    .weights     (weights),
    .primed      (weights_primed),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_wmask  (bank_wmask),
    .bank_rdata  (bank_rdata),
    .bus_req     (bus_req),
    .bus_addr    (bus_addr),
    .bus_write   (bus_write),
    .bus_wdata   (bus_wdata),
    .bus_ack     (fe_ack),
    .bus_rdata   (fe_rdata)
  );

  orc_sram_512x64 u_wt0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata),
    .wmask   (bank_wmask),
    .rdata   (bank_rdata[0])
  );

  orc_sram_512x64 u_wt1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata),
    .wmask   (bank_wmask),
    .rdata   (bank_rdata[1])
  );

  orc_sram_512x64 u_wt2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   (bank_wdata),
    .wmask   (bank_wmask),
    .rdata   (bank_rdata[2])
  );

  orc_sram_512x64 u_wt3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   (bank_wdata),
    .wmask   (bank_wmask),
    .rdata   (bank_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Weighted sums and site accumulation
  // ---------------------------------------------------------------------------

  logic [25:0] sum0;
  logic [25:0] sum1;

  orc_frontend_sums u_sums (
    .clk           (clk),
    .scan_en       (scan_en),
    .beat_valid    (stage_valid[1]),
    .pixels        (pixels),
    .weights       (weights),
    .product_valid (stage_valid[2]),
    .sum0          (sum0),
    .sum1          (sum1)
  );

  orc_frontend_accum u_accum (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_count_shift (cfg_count_shift),
    .sum_valid       (stage_valid[3]),
    .sum_pair        (stage_pair[3]),
    .sum_first       (stage_quarter[3] == 2'd0),
    .sum_last        (stage_quarter[3] == 2'd3),
    .sum_row         (stage_row[3]),
    .sum0            (sum0),
    .sum1            (sum1),
    .cnt_valid       (cnt_valid),
    .cnt_row         (cnt_row),
    .cnt_pair        (cnt_pair),
    .cnt_count0      (cnt_count0),
    .cnt_count1      (cnt_count1)
  );

  // ---------------------------------------------------------------------------
  // Frame events
  // ---------------------------------------------------------------------------

  // A frame that ends at its own beat (good, or a tlast break) reports one
  // cycle after that beat's counts. The next beat can then only start a
  // frame, so at most one end and one start share a cycle, the end first.
  logic       late_bad;
  logic       late_done;
  logic [4:0] late_row;
  logic       error_next;
  logic       frame_seen;

  assign error_next = stage_cut[STAGES] | late_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_bad       <= 1'b0;
      late_done      <= 1'b0;
      late_row       <= '0;
      frm_start      <= 1'b0;
      frm_number     <= '0;
      frame_seen     <= 1'b0;
      row_begin      <= 1'b0;
      frm_row        <= '0;
      frm_good       <= 1'b0;
      frm_error      <= 1'b0;
      frm_error_row  <= '0;
      framing_errors <= '0;
    end else begin
      late_bad  <= stage_bad[STAGES];
      late_done <= stage_done[STAGES];
      late_row  <= stage_row[STAGES];

      // Start and frame number
      frm_start <= stage_start[STAGES];
      if (stage_start[STAGES]) begin
        frm_number <= frame_seen ? frm_number + 16'd1 : 16'd0;
        frame_seen <= 1'b1;
      end

      // Site row start
      row_begin <= stage_row_first[STAGES];
      if (stage_row_first[STAGES]) begin
        frm_row <= stage_row[STAGES];
      end

      // Frame end
      frm_good  <= late_done;
      frm_error <= error_next;
      if (error_next) begin
        frm_error_row <= stage_cut[STAGES] ? stage_cut_row[STAGES] : late_row;
      end

      // Broken frames, saturating
      if (stats_clear) begin
        framing_errors <= '0;
      end else if (error_next && framing_errors != 16'hFFFF) begin
        framing_errors <= framing_errors + 16'd1;
      end
    end
  end

endmodule
