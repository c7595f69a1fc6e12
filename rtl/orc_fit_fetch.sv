// -----------------------------------------------------------------------------
// orc_fit_fetch.sv
// Refit site dispenser, histogram reads and moment sums
// -----------------------------------------------------------------------------

module orc_fit_fetch #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             restart,
  input  logic             clear,

  // Lanes
  input  logic [LANES-1:0] want,
  output logic [LANES-1:0] claim,
  output logic [LANES-1:0] load0,
  output logic [LANES-1:0] load1,
  output logic [63:0]      load_data,
  output logic [LANES-1:0] deliver,
  output logic [11:0]      site_n,
  output logic [14:0]      site_t,
  output logic [9:0]       site_index,

  // Histogram reads
  output logic             fit_req,
  output logic [1:0]       fit_bank,
  output logic [8:0]       fit_word,
  input  logic             fit_grant,
  input  logic [63:0]      fit_rdata
);

  // Up to four lanes
  localparam int LANE_BITS = 2;

  typedef enum logic [1:0] {
    IDLE,
    READ0,
    READ1
  } state_t;

  // ---------------------------------------------------------------------------
  // Site dispenser
  // ---------------------------------------------------------------------------

  state_t               state;
  logic [10:0]          next_site;
  logic [9:0]           site;
  logic [LANE_BITS-1:0] lane;
  logic                 pick_valid;
  logic [LANE_BITS-1:0] pick;
  logic                 dispense;
  logic                 next_clk;
  logic                 pick_clk;

  // Lowest lane that wants a site
  always_comb begin
    pick_valid = 1'b0;
    pick       = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (want[i]) begin
        pick_valid = 1'b1;
        pick       = LANE_BITS'(i);
      end
    end
  end

  // Both words of the site, lower bins first
  assign fit_req  = (state == READ0) | (state == READ1);
  assign fit_bank = site[1:0];
  assign fit_word = {site[9:5], site[4:2], state == READ1};

  for (genvar i = 0; i < LANES; i++) begin : g_claim
    assign claim[i] = (state == IDLE) & ~next_site[10] & pick_valid & (pick == LANE_BITS'(i));
  end

  // Site handed out
  assign dispense = (state == IDLE) & ~next_site[10] & pick_valid;

  // Read sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (restart) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (!next_site[10] && pick_valid) begin
            state <= READ0;
          end
        end

        // A histogram clear that starts before the second word is granted
        // reads the site again from its first word, so that its two words
        // come from the same side of the clear.
        READ0: begin
          if (fit_grant && !clear) begin
            state <= READ1;
          end
        end

        READ1: begin
          if (fit_grant) begin
            state <= IDLE;
          end else if (clear) begin
            state <= READ0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Site count
  // The gates in front of banks with a reset also open while rst_n is low,
  // because the simulators apply an asynchronous reset only on its falling
  // edge and rst_n can be low from the first cycle.
  orc_clock_gate u_next_gate (
    .clk     (clk),
    .en      (restart | dispense | ~rst_n),
    .test_en (scan_en),
    .gclk    (next_clk)
  );

  // The count starts exhausted, so nothing is read until the first refit.
  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_site <= 11'h400;
    end else if (restart) begin
      next_site <= '0;
    end else begin
      next_site <= next_site + 11'd1;
    end
  end

  // Site and lane in service
  orc_clock_gate u_pick_gate (
    .clk     (clk),
    .en      ((~restart & dispense) | ~rst_n),
    .test_en (scan_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      site <= '0;
      lane <= '0;
    end else begin
      site <= next_site[9:0];
      lane <= pick;
    end
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------

  logic                 reply1_valid;
  logic                 reply1_word;
  logic [LANE_BITS-1:0] reply1_lane;
  logic                 reply2_valid;
  logic                 reply2_word;
  logic [LANE_BITS-1:0] reply2_lane;
  logic [9:0]           reply_site;
  logic                 reply_clk;

  // Grant to data pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply1_valid <= 1'b0;
      reply1_word  <= 1'b0;
      reply1_lane  <= '0;
      reply2_valid <= 1'b0;
      reply2_word  <= 1'b0;
      reply2_lane  <= '0;
    end else begin
      reply1_valid <= fit_grant & ~restart;
      reply1_word  <= state == READ1;
      reply1_lane  <= lane;
      reply2_valid <= reply1_valid & ~restart;
      reply2_word  <= reply1_word;
      reply2_lane  <= reply1_lane;
    end
  end

  // Site of the last word granted
  orc_clock_gate u_reply_gate (
    .clk     (clk),
    .en      ((fit_grant & (state == READ1)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_site <= '0;
    end else begin
      reply_site <= site;
    end
  end

  // Word to the lane that asked
  assign load_data = fit_rdata;

  for (genvar i = 0; i < LANES; i++) begin : g_load
    assign load0[i] = reply2_valid & ~reply2_word & (reply2_lane == LANE_BITS'(i));
    assign load1[i] = reply2_valid & reply2_word & (reply2_lane == LANE_BITS'(i));
  end

  // ---------------------------------------------------------------------------
  // Moment sums
  // ---------------------------------------------------------------------------

  logic [10:0] word_n;
  logic [12:0] word_t;
  logic [10:0] low_n;
  logic [12:0] low_t;

  // Count and first moment of one word
  always_comb begin
    word_n = '0;
    word_t = '0;
    for (int i = 0; i < 8; i++) begin
      word_n = word_n + 11'(fit_rdata[8*i +: 8]);
      word_t = word_t + 13'(fit_rdata[8*i +: 8]) * 13'(i);
    end
  end

  logic low_clk;
  logic site_clk;
  logic low_load;
  logic site_load;

  assign low_load  = reply2_valid & ~reply2_word & ~restart;
  assign site_load = reply2_valid & reply2_word & ~restart;

  orc_clock_gate u_low_gate (
    .clk     (clk),
    .en      (low_load),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_n <= word_n;
    low_t <= word_t;
  end

  // Bins 8 to 15 sit eight places up, so their word adds 8 N to the first
  // moment.
  orc_clock_gate u_site_gate (
    .clk     (clk),
    .en      (site_load),
    .test_en (scan_en),
    .gclk    (site_clk)
  );

  always_ff @(posedge site_clk) begin
    site_n     <= 12'(low_n) + 12'(word_n);
    site_t     <= 15'(low_t) + 15'(word_t) + {1'b0, word_n, 3'd0};
    site_index <= reply_site;
  end

  // Totals ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver <= '0;
    end else begin
      deliver <= site_load ? load1 : '0;
    end
  end

endmodule
