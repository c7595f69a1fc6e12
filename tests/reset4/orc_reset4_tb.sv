// -----------------------------------------------------------------------------
// orc_reset4_tb.sv
// Control outputs known after reset from an unknown start
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// REVISION that the ID read must return, 16 (0x10) for the current base
`ifndef RESET4_REVISION
`define RESET4_REVISION 16
`endif

module orc_reset4_tb;

  localparam realtime CORE_HALF     = 4.3475ns;
  localparam realtime APB_HALF      = 10ns;
  localparam realtime SKEW          = 1ns;
  localparam realtime START         = 1ns;
  localparam realtime RESET_LENGTH  = 80ns;
  localparam int      IDLE_CYCLES   = 200;
  localparam int      APB_WAIT      = 100;
  localparam int      STATUS_WAIT   = 64;
  localparam logic [31:0] ID_VALUE  = {24'h4F_5243, 8'(`RESET4_REVISION)};

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Every input starts unknown and takes its idle value at START.
  logic         clk           = 1'bx;
  logic         pclk          = 1'bx;
  logic         rst_n         = 1'bx;
  logic         presetn       = 1'bx;
  logic [127:0] s_pix_tdata   = 'x;
  logic         s_pix_tvalid  = 1'bx;
  logic         s_pix_tuser   = 1'bx;
  logic         s_pix_tlast   = 1'bx;
  logic         s_pix_tready;
  logic [63:0]  m_move_tdata;
  logic         m_move_tvalid;
  logic         m_move_tlast;
  logic         m_move_tready = 1'bx;
  logic [15:0]  paddr         = 'x;
  logic         psel          = 1'bx;
  logic         penable       = 1'bx;
  logic         pwrite        = 1'bx;
  logic [31:0]  pwdata        = 'x;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         pmu_cal_iso   = 1'bx;
  logic         pmu_cal_rst_n = 1'bx;
  logic         pmu_cal_ack   = 1'bx;
  logic         pmu_cal_req;
  logic         test_mode     = 1'bx;
  logic         scan_en       = 1'bx;
  logic [15:0]  scan_in       = 'x;
  logic [15:0]  scan_out;

  orc_top dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tready  (s_pix_tready),
    .m_move_tdata  (m_move_tdata),
    .m_move_tvalid (m_move_tvalid),
    .m_move_tlast  (m_move_tlast),
    .m_move_tready (m_move_tready),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .pmu_cal_iso   (pmu_cal_iso),
    .pmu_cal_rst_n (pmu_cal_rst_n),
    .pmu_cal_ack   (pmu_cal_ack),
    .pmu_cal_req   (pmu_cal_req),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    #(START);
    clk = 1'b0;
    forever #(CORE_HALF) clk = ~clk;
  end

  initial begin
    #(START);
    pclk = 1'b0;
    forever #(APB_HALF) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int  errors   = 0;
  int  samples  = 0;
  bit  checking = 1'b0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $error("RESET4 FAIL at %0t: %s", $realtime, text);
    end
  endfunction

  task automatic check_known();
    samples++;
    if ($isunknown(s_pix_tready))  fail("s_pix_tready unknown");
    if ($isunknown(m_move_tvalid)) fail("m_move_tvalid unknown");
    if ($isunknown(m_move_tlast))  fail("m_move_tlast unknown");
    if ($isunknown(pready))        fail("pready unknown");
    if ($isunknown(pslverr))       fail("pslverr unknown");
    if ($isunknown(pmu_cal_req))   fail("pmu_cal_req unknown");
  endtask

  always @(negedge clk) begin
    if (checking) check_known();
  end

  always @(negedge pclk) begin
    if (checking) check_known();
  end

  // Port values that the interface specification gives during reset
  task automatic check_in_reset();
    if (s_pix_tready !== 1'b0)  fail($sformatf("s_pix_tready %b in reset", s_pix_tready));
    if (m_move_tvalid !== 1'b0) fail($sformatf("m_move_tvalid %b in reset", m_move_tvalid));
    if (m_move_tlast !== 1'b0)  fail($sformatf("m_move_tlast %b in reset", m_move_tlast));
    if (pmu_cal_req !== 1'b0)   fail($sformatf("pmu_cal_req %b in reset", pmu_cal_req));
    if (pready !== 1'b0)        fail($sformatf("pready %b in reset", pready));
    if (pslverr !== 1'b0)       fail($sformatf("pslverr %b in reset", pslverr));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic read_id();
    int waited = 0;

    @(posedge pclk);
    #(SKEW);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 16'h0000;
    @(posedge pclk);
    #(SKEW);
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_WAIT);
    if (pready !== 1'b1) begin
      fail("ID read never completed");
    end else if (pslverr !== 1'b0 || prdata !== ID_VALUE) begin
      fail($sformatf("ID read %h with PSLVERR %b", prdata, pslverr));
    end
    #(SKEW);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // A frame broken at its first beat ends a round at once. Its status word
  // is the first after the reset, so every field is known and
  // THRESHOLDS_CHANGED (bit 18) reads 0 with no table write since the reset.
  task automatic broken_frame();
    int waited = 0;

    @(posedge clk);
    #(SKEW);
    s_pix_tvalid = 1'b1;
    s_pix_tuser  = 1'b1;
    s_pix_tlast  = 1'b1;
    do begin
      @(posedge clk);
      waited++;
    end while (s_pix_tready !== 1'b1 && waited < STATUS_WAIT);
    #(SKEW);
    s_pix_tvalid = 1'b0;
    s_pix_tuser  = 1'b0;
    s_pix_tlast  = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(m_move_tvalid === 1'b1 && m_move_tlast === 1'b1) && waited < STATUS_WAIT);
    if (m_move_tvalid !== 1'b1 || m_move_tlast !== 1'b1) begin
      fail("no status word after a broken frame");
    end else if ($isunknown(m_move_tdata)) begin
      fail($sformatf("status word %h has unknown bits", m_move_tdata));
    end else if (m_move_tdata[18] !== 1'b0) begin
      fail("status word reports a threshold write after reset");
    end
  endtask

  // The SRAMs' input registers take the memory reset only at the first clk
  // edge of the reset, so the design's own assertions on them are off until
  // the reset has taken hold.
  initial begin
    $assertoff(0, dut);
    #(START + RESET_LENGTH - SKEW);
    $asserton(0, dut);
  end

  initial begin
    // Idle inputs and both resets at the minimum length
    #(START);
    rst_n         = 1'b0;
    presetn       = 1'b0;
    s_pix_tdata   = '0;
    s_pix_tvalid  = 1'b0;
    s_pix_tuser   = 1'b0;
    s_pix_tlast   = 1'b0;
    m_move_tready = 1'b1;
    paddr         = '0;
    psel          = 1'b0;
    penable       = 1'b0;
    pwrite        = 1'b0;
    pwdata        = '0;
    pmu_cal_iso   = 1'b1;
    pmu_cal_rst_n = 1'b0;
    pmu_cal_ack   = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    #(RESET_LENGTH - SKEW);
    check_in_reset();
    checking = 1'b1;
    #(SKEW);
    rst_n   = 1'b1;
    presetn = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    read_id();
    broken_frame();
    repeat (20) @(posedge clk);
    checking = 1'b0;

    $display("control outputs checked at %0d clock edges from the end of reset", samples);
    if (errors == 0) begin
      $display("RESET4 PASS");
    end else begin
      $display("RESET4 FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
