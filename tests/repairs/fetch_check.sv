// -----------------------------------------------------------------------------
// fetch_check.sv
// Fit fetch against its text before the repair
// -----------------------------------------------------------------------------

module fetch_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        clear,
  input  logic [1:0]  want,
  input  logic        fit_grant,
  input  logic [63:0] fit_rdata
);

  localparam logic [1:0] READ0 = 2'd1;
  localparam logic [1:0] READ1 = 2'd2;
  localparam int OUTPUT_BITS = 126;

  // ---------------------------------------------------------------------------
  // Current and earlier text
  // ---------------------------------------------------------------------------

  // Both copies take every input, free in every cycle, and start from one
  // state, at the partition's two fit lanes. Only the current text takes
  // the histogram clear. The script renames the earlier module to
  // orc_fit_fetch_before.
  logic [OUTPUT_BITS-1:0] outputs [2];

  orc_fit_fetch #(
    .LANES (2)
  ) u_new (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (restart),
    .clear      (clear),
    .want       (want),
    .claim      (outputs[0][1:0]),
    .load0      (outputs[0][3:2]),
    .load1      (outputs[0][5:4]),
    .load_data  (outputs[0][69:6]),
    .deliver    (outputs[0][71:70]),
    .site_n     (outputs[0][83:72]),
    .site_t     (outputs[0][98:84]),
    .site_index (outputs[0][108:99]),
    .fit_req    (outputs[0][109]),
    .fit_bank   (outputs[0][111:110]),
    .fit_word   (outputs[0][120:112]),
    .fit_grant  (fit_grant),
    .fit_rdata  (fit_rdata)
  );

  orc_fit_fetch_before #(
    .LANES (2)
  ) u_old (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (restart),
    .want       (want),
    .claim      (outputs[1][1:0]),
    .load0      (outputs[1][3:2]),
    .load1      (outputs[1][5:4]),
    .load_data  (outputs[1][69:6]),
    .deliver    (outputs[1][71:70]),
    .site_n     (outputs[1][83:72]),
    .site_t     (outputs[1][98:84]),
    .site_index (outputs[1][108:99]),
    .fit_req    (outputs[1][109]),
    .fit_bank   (outputs[1][111:110]),
    .fit_word   (outputs[1][120:112]),
    .fit_grant  (fit_grant),
    .fit_rdata  (fit_rdata)
  );

  assign outputs[0][OUTPUT_BITS-1:121] = '0;
  assign outputs[1][OUTPUT_BITS-1:121] = '0;

  // ---------------------------------------------------------------------------
  // Clear met by a fetch
  // ---------------------------------------------------------------------------

  logic [1:0] new_state;
  logic [1:0] old_state;
  logic       stepping;

  assign new_state = u_new.state;
  assign old_state = u_old.state;
  assign stepping  = rst_n & ~restart;

  // The copies part at a clear that meets the first word's grant, or the
  // second word without its grant
  logic sent_back = 1'b0;

  always_ff @(posedge clk) begin
    if (stepping && clear && (old_state == READ0 && fit_grant || old_state == READ1 && !fit_grant)) begin
      sent_back <= 1'b1;
    end
  end

  // A clear after the grant of a site's first word, and before the grant of
  // its second, in the current text. A grant in the clear's own cycle reads
  // the word before the clear.
  logic split = 1'b0;

  always_ff @(posedge clk) begin
    if (!stepping) begin
      split <= 1'b0;
    end else if (new_state == READ0 && fit_grant) begin
      split <= clear;
    end else if (new_state == READ1) begin
      split <= (split | clear) & ~fit_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  always_comb begin
    // Every output is unchanged until the copies part
    if (!sent_back) begin
      same_until_sent_back : assert (outputs[0] == outputs[1]);
    end

    // Both words of a site come from the same side of a clear
    if (stepping && new_state == READ1 && fit_grant) begin
      words_one_side : assert (!split);
    end
  end

  // The copies parted, the current text reading a site again from its first
  // word while the earlier one reads the second
  always_comb begin
    reach_sent_back : assert (!(sent_back && new_state == READ0 && old_state == READ1));
    reach_apart     : assert (outputs[0] == outputs[1]);
  end

endmodule
