// -----------------------------------------------------------------------------
// orc_scan_tb.sv
// Scan shift through all sixteen chains
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module orc_scan_tb;

  import orc_scan_chains::*;

  // ---------------------------------------------------------------------------
  // Timing and pattern
  // ---------------------------------------------------------------------------

  localparam realtime SHIFT_HALF   = 20ns;
  localparam realtime SAMPLE_DELAY = 10ns;
  localparam int      RESET_CYCLES = 4;
  localparam int      HOLD_CYCLES  = 4;
  localparam int      LEAD         = 8;
  localparam int      FLUSH        = 8;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         pclk          = 1'b0;
  logic         rst_n         = 1'b0;
  logic         presetn       = 1'b0;
  logic [127:0] s_pix_tdata   = '0;
  logic         s_pix_tvalid  = 1'b0;
  logic         s_pix_tuser   = 1'b0;
  logic         s_pix_tlast   = 1'b0;
  logic         s_pix_tready;
  logic [63:0]  m_move_tdata;
  logic         m_move_tvalid;
  logic         m_move_tlast;
  logic         m_move_tready = 1'b1;
  logic [15:0]  paddr         = '0;
  logic         psel          = 1'b0;
  logic         penable       = 1'b0;
  logic         pwrite        = 1'b0;
  logic [31:0]  pwdata        = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         pmu_cal_iso   = 1'b0;
  logic         pmu_cal_rst_n = 1'b1;
  logic         pmu_cal_ack   = 1'b1;
  logic         pmu_cal_req;
  logic         test_mode     = 1'b1;
  logic         scan_en       = 1'b1;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  orc_top dut (.*);

  // Both clocks at the shift period, rising together
  always #(SHIFT_HALF) clk  = ~clk;
  always #(SHIFT_HALF) pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // A walking one between known zeros, an alternating section, then a flush.
  // Each section is longer than every chain, so each chain is filled by each.
  int longest = 1;
  int section;
  int total;

  function automatic logic pattern(input int t);
    if (t < section) return t == LEAD;
    if (t < 2 * section) return (t - section) % 2 == 0;
    return 1'b0;
  endfunction

  function automatic logic expected(input int chain, input int t, input int delay);
    return pattern(t - delay) ^ INVERTED[chain];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] shifted_out [];

  // Inputs change and outputs are sampled a quarter period after each rising
  // edge, clear of both edges of both clocks.
  task automatic shift();
    shifted_out = new[total];
    for (int t = 0; t < total; t++) begin
      @(posedge clk);
      #(SAMPLE_DELAY);
      shifted_out[t] = scan_out;
      scan_in        = {CHAINS{pattern(t)}};
    end
  endtask

  // ---------------------------------------------------------------------------
  // Judging
  // ---------------------------------------------------------------------------

  // The delay at which every later output carries the pattern. The walking
  // one must lie in the compared span, so a stuck output never matches.
  function automatic int shifted_length(input int chain);
    for (int delay = 1; delay <= section; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < total; t++) begin
        if (shifted_out[t][chain] !== expected(chain, t, delay)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) return delay;
    end
    return 0;
  endfunction

  function automatic int unknown_bits(input int chain, input int from);
    int count = 0;
    for (int t = from; t < total; t++) begin
      if ($isunknown(shifted_out[t][chain])) count++;
    end
    return count;
  endfunction

  function automatic int wrong_bits(input int chain, input int delay);
    int count = 0;
    for (int t = delay; t < total; t++) begin
      if (shifted_out[t][chain] !== expected(chain, t, delay)) count++;
    end
    return count;
  endfunction

  function automatic string count_text(input int count, input bit zero_counts = 1'b0);
    if (count < 0 || (count == 0 && !zero_counts)) return "-";
    return $sformatf("%0d", count);
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    automatic int failed = 0;

    foreach (TRACED_LENGTH[chain]) begin
      if (TRACED_LENGTH[chain] > longest)   longest = TRACED_LENGTH[chain];
      if (REPORTED_LENGTH[chain] > longest) longest = REPORTED_LENGTH[chain];
    end
    section = longest + LEAD + FLUSH;
    total   = 3 * section;

    // Reset in test mode, which bypasses every reset synchronizer. The hold
    // enable of the partition inputs is a plain flop that takes pass on each
    // clock, so the holds open only on the first clock after reset.
    repeat (RESET_CYCLES) @(posedge clk);
    #(SAMPLE_DELAY);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (HOLD_CYCLES) @(posedge clk);

    shift();

    // Table
    $display("");
    $display("chain       clock  netlist  report  shifted  unknown  wrong  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int    traced  = TRACED_LENGTH[chain];
      automatic int    shifted = shifted_length(chain);
      automatic int    delay   = traced > 0 ? traced : REPORTED_LENGTH[chain] > 0 ? REPORTED_LENGTH[chain] : shifted;
      automatic int    unknown = delay > 0 ? unknown_bits(chain, delay) : -1;
      automatic int    wrong   = delay > 0 ? wrong_bits(chain, delay) : -1;
      automatic string note    = "";
      automatic bit    passed;

      passed = TRACE_FAULT[chain] == "" && PLAIN_FAULT[chain] == "" && traced > 0 && shifted == traced &&
               unknown == 0 && wrong == 0;
      if (!passed) begin
        failed++;
        if (TRACE_FAULT[chain] != "")      note = TRACE_FAULT[chain];
        else if (PLAIN_FAULT[chain] != "") note = PLAIN_FAULT[chain];
        else if (shifted == 0)        note = "the pattern never emerges";
        else if (shifted != traced)   note = $sformatf("the pattern emerges after %0d shifts", shifted);
        else                          note = "pattern bits lost or unknown";
      end
      $display("%5d  %10s  %7s  %6s  %7s  %7s  %5s  %s%s%s", chain, CLOCK[chain],
               count_text(traced), count_text(REPORTED_LENGTH[chain]), count_text(shifted),
               count_text(unknown, 1), count_text(wrong, 1), passed ? "pass" : "FAIL",
               note == "" ? "" : "  ", note);
    end
    $display("");
    $display("%0d shift cycles of %0.0f ns; %0d flops off every chain, %0d spare flops off by the spare maps",
             total, 2 * SHIFT_HALF, OFF_CHAIN_FLOPS, SPARE_FLOPS);
    if (SPARE_FAULT != "") $display("spare flops: %s", SPARE_FAULT);

    if (failed == 0 && OFF_CHAIN_FLOPS == 0 && SPARE_FAULT == "") begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains failed, %0d flops off every chain%s", failed, CHAINS, OFF_CHAIN_FLOPS,
               SPARE_FAULT == "" ? "" : ", spare flops differ from the spare maps");
    end
    $finish;
  end

endmodule
