// -----------------------------------------------------------------------------
// orc_cal.sv
// Calibration engine partition
// -----------------------------------------------------------------------------

module orc_cal #(
  parameter int FIT_LANES = orc_pkg::FIT_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Count samples
  input  logic        smp_valid,
  input  logic [4:0]  smp_row,
  input  logic [3:0]  smp_pair,
  input  logic [15:0] smp_count0,
  input  logic [15:0] smp_count1,
  input  logic        smp_frame_start,

  // Configuration and commands
  input  logic        cfg_hist_en,
  input  logic [15:0] cfg_bin_base,
  input  logic [3:0]  cfg_bin_shift,
  input  logic        cmd_refit,
  input  logic        cmd_clear,

  // Register bus
  input  logic        bus_req,
  input  logic [13:0] bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,

  // Threshold write-back
  output logic        wb_valid,
  output logic [9:0]  wb_site,
  output logic [15:0] wb_threshold,
  output logic        wb_fail,
  input  logic        wb_ready,

  // Status
  output logic        st_clearing,
  output logic [7:0]  st_hist_frames
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------

  // Inputs are registered before use, because the clamp enable that gates
  // them arrives late in the cycle. Only wb_ready and cmd_refit reach logic
  // directly, each a single gate ahead of the valid flag.
  logic        smp_valid_q;
  logic [4:0]  smp_row_q;
  logic [3:0]  smp_pair_q;
  logic [15:0] smp_count0_q;
  logic [15:0] smp_count1_q;
  logic        frame_start_q;
  logic        hist_en_q;
  logic [15:0] bin_base_q;
  logic [3:0]  bin_shift_q;
  logic        refit_q;
  logic        clear_q;
  logic        bus_req_q;
  logic [13:0] bus_addr_q;
  logic        bus_write_q;
  logic [31:0] bus_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q   <= 1'b0;
      smp_row_q     <= '0;
      smp_pair_q    <= '0;
      smp_count0_q  <= '0;
      smp_count1_q  <= '0;
      frame_start_q <= 1'b0;
      hist_en_q     <= 1'b0;
      bin_base_q    <= '0;
      bin_shift_q   <= '0;
      refit_q       <= 1'b0;
      clear_q       <= 1'b0;
      bus_req_q     <= 1'b0;
      bus_addr_q    <= '0;
      bus_write_q   <= 1'b0;
      bus_wdata_q   <= '0;
    end else begin
      smp_valid_q   <= smp_valid;
      smp_row_q     <= smp_row;
      smp_pair_q    <= smp_pair;
      smp_count0_q  <= smp_count0;
      smp_count1_q  <= smp_count1;
      frame_start_q <= smp_frame_start;
      hist_en_q     <= cfg_hist_en;
      bin_base_q    <= cfg_bin_base;
      bin_shift_q   <= cfg_bin_shift;
      refit_q       <= cmd_refit;
      clear_q       <= cmd_clear;
      bus_req_q     <= bus_req;
      bus_addr_q    <= bus_addr;
      bus_write_q   <= bus_write;
      bus_wdata_q   <= bus_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame sampling
  // ---------------------------------------------------------------------------

  logic       clearing;
  logic       sampling;
  logic [7:0] hist_frames;
  logic       frame_taken;
  logic       frame_clk;

  // Sampling decision at frame start
  assign frame_taken = frame_start_q & hist_en_q & ~clearing & ~clear_q & (hist_frames != 8'hFF);

  // Sampling flag and frame count
  // The gates in front of banks with a reset also open while rst_n is low,
  // because the simulators apply an asynchronous reset only on its falling
  // edge and rst_n can be low from the first cycle.
  orc_clock_gate u_frame_gate (
    .clk     (clk),
    .en      (clear_q | frame_start_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      sampling    <= 1'b0;
      hist_frames <= '0;
    end else if (clear_q) begin
      sampling    <= 1'b0;
      hist_frames <= '0;
    end else begin
      sampling    <= frame_taken;
      hist_frames <= hist_frames + 8'(frame_taken);
    end
  end

  assign st_clearing    = clearing;
  assign st_hist_frames = hist_frames;

  // ---------------------------------------------------------------------------
  // Histograms
  // ---------------------------------------------------------------------------

  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][8:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_wmask;
  logic [3:0][63:0] bank_rdata;

  logic             fit_req;
  logic [1:0]       fit_bank;
  logic [8:0]       fit_word;
  logic             fit_grant;
  logic [63:0]      fit_rdata;

  orc_cal_hist u_hist_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid_q & sampling),
    .smp_row       (smp_row_q),
    .smp_pair      (smp_pair_q),
    .smp_count0    (smp_count0_q),
    .smp_count1    (smp_count1_q),
    .cfg_bin_base  (bin_base_q),
    .cfg_bin_shift (bin_shift_q),
    .clear_start   (clear_q),
    .clearing      (clearing),
    .fit_req       (fit_req),
    .fit_bank      (fit_bank),
    .fit_word      (fit_word),
    .fit_grant     (fit_grant),
    .fit_rdata     (fit_rdata),
    .bus_req       (bus_req_q),
    .bus_addr      (bus_addr_q),
    .bus_write     (bus_write_q),
    .bus_wdata     (bus_wdata_q),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_wmask    (bank_wmask),
    .bank_rdata    (bank_rdata)
  );

  // Banks, one per site column modulo 4
  orc_sram_512x64 u_hist0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata[0]),
    .wmask   (bank_wmask[0]),
    .rdata   (bank_rdata[0])
  );

  orc_sram_512x64 u_hist1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata[1]),
    .wmask   (bank_wmask[1]),
    .rdata   (bank_rdata[1])
  );

  orc_sram_512x64 u_hist2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   (bank_wdata[2]),
    .wmask   (bank_wmask[2]),
    .rdata   (bank_rdata[2])
  );

  orc_sram_512x64 u_hist3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   (bank_wdata[3]),
    .wmask   (bank_wmask[3]),
    .rdata   (bank_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Site fetch
  // ---------------------------------------------------------------------------

  logic [FIT_LANES-1:0] want;
  logic [FIT_LANES-1:0] claim;
  logic [FIT_LANES-1:0] load0;
  logic [FIT_LANES-1:0] load1;
  logic [63:0]          load_data;
  logic [FIT_LANES-1:0] deliver;
  logic [11:0]          site_n;
  logic [14:0]          site_t;
  logic [9:0]           site_index;

  orc_fit_fetch #(
    .LANES (FIT_LANES)
  ) u_fetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (refit_q),
    .clear      (clear_q),
    .want       (want),
    .claim      (claim),
    .load0      (load0),
    .load1      (load1),
    .load_data  (load_data),
    .deliver    (deliver),
    .site_n     (site_n),
    .site_t     (site_t),
    .site_index (site_index),
    .fit_req    (fit_req),
    .fit_bank   (fit_bank),
    .fit_word   (fit_word),
    .fit_grant  (fit_grant),
    .fit_rdata  (fit_rdata)
  );

  // ---------------------------------------------------------------------------
  // Fit lanes
  // ---------------------------------------------------------------------------

  // A refit command drops every site in flight, including one waiting at the
  // write-back port, so no result of the old refit follows it.
  logic [FIT_LANES-1:0] sums_valid;
  logic [FIT_LANES-1:0] sums_take;
  logic [9:0]           sums_site     [FIT_LANES];
  logic                 sums_fail     [FIT_LANES];
  logic [33:0]          sums_dividend [FIT_LANES];
  logic [29:0]          sums_den      [FIT_LANES];

  for (genvar i = 0; i < FIT_LANES; i++) begin : g_lane
    orc_fit_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .flush         (refit_q),
      .want          (want[i]),
      .claim         (claim[i]),
      .load0         (load0[i]),
      .load1         (load1[i]),
      .load_data     (load_data),
      .deliver       (deliver[i]),
      .site_n        (site_n),
      .site_t        (site_t),
      .site_index    (site_index),
      .sums_valid    (sums_valid[i]),
      .sums_take     (sums_take[i]),
      .sums_site     (sums_site[i]),
      .sums_fail     (sums_fail[i]),
      .sums_dividend (sums_dividend[i]),
      .sums_den      (sums_den[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Dividers, one for each pair of lanes
  // ---------------------------------------------------------------------------

  // A division takes at most 18 cycles and a lane delivers a site every 36
  // or more, so two lanes share one divider. When both finish together, the
  // second waits once and the pair then stays apart.
  localparam int DIVIDERS = (FIT_LANES + 1) / 2;

  logic [DIVIDERS-1:0] result_valid;
  logic [DIVIDERS-1:0] result_take;
  logic [9:0]          result_site      [DIVIDERS];
  logic                result_fail      [DIVIDERS];
  logic [15:0]         result_threshold [DIVIDERS];

  for (genvar d = 0; d < DIVIDERS; d++) begin : g_divider
    localparam int FIRST  = 2 * d;
    localparam int SECOND = (2 * d + 1 < FIT_LANES) ? 2 * d + 1 : 2 * d;

    logic        second;
    logic        in_valid;
    logic        in_take;

    // Lane selection
    assign second   = ~sums_valid[FIRST];
    assign in_valid = sums_valid[FIRST] | sums_valid[SECOND];

    if (SECOND != FIRST) begin : g_pair
      assign sums_take[FIRST]  = in_take & ~second;
      assign sums_take[SECOND] = in_take & second;
    end else begin : g_single
      assign sums_take[FIRST] = in_take;
    end

    orc_fit_divide u_divide (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .flush         (refit_q),
      .cfg_bin_base  (bin_base_q),
      .cfg_bin_shift (bin_shift_q),
      .in_valid      (in_valid),
      .in_take       (in_take),
      .in_site       (second ? sums_site[SECOND]     : sums_site[FIRST]),
      .in_fail       (second ? sums_fail[SECOND]     : sums_fail[FIRST]),
      .in_dividend   (second ? sums_dividend[SECOND] : sums_dividend[FIRST]),
      .in_den        (second ? sums_den[SECOND]      : sums_den[FIRST]),
      .out_valid     (result_valid[d]),
      .out_take      (result_take[d]),
      .out_site      (result_site[d]),
      .out_fail      (result_fail[d]),
      .out_threshold (result_threshold[d])
    );
  end

  // ---------------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------------

  logic                wb_load;
  logic                wb_clk;
  logic [DIVIDERS-1:0] wb_pick;

  // Lowest divider with a result
  always_comb begin
    wb_pick = '0;
    for (int d = DIVIDERS - 1; d >= 0; d--) begin
      if (result_valid[d]) begin
        wb_pick    = '0;
        wb_pick[d] = 1'b1;
      end
    end
  end

  // The port loads only while empty, so wb_ready reaches nothing but the
  // valid flag.
  assign wb_load     = ~wb_valid & (|result_valid) & ~refit_q;
  assign result_take = wb_load ? wb_pick : '0;

  // The refit command clears the valid flag straight from its port as well,
  // so that only a write-back completing in the command's own cycle can
  // still belong to the old refit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (cmd_refit || refit_q) begin
      wb_valid <= 1'b0;
    end else if (wb_valid) begin
      wb_valid <= ~wb_ready;
    end else begin
      wb_valid <= wb_load;
    end
  end

  // Port data
  orc_clock_gate u_wb_gate (
    .clk     (clk),
    .en      (wb_load),
    .test_en (scan_en),
    .gclk    (wb_clk)
  );

  // Reset keeps the data outputs defined behind the clamps
  always_ff @(posedge wb_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_site      <= '0;
      wb_threshold <= '0;
      wb_fail      <= 1'b0;
    end else begin
      for (int d = 0; d < DIVIDERS; d++) begin
        if (wb_pick[d]) begin
          wb_site      <= result_site[d];
          wb_threshold <= result_fail[d] ? 16'd0 : result_threshold[d];
          wb_fail      <= result_fail[d];
        end
      end
    end
  end

endmodule
