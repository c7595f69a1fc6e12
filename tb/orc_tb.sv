// -----------------------------------------------------------------------------
// orc_tb.sv
// Self-checking top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module orc_tb;

  // ---------------------------------------------------------------------------
  // Case file sizes and encodings
  // ---------------------------------------------------------------------------

  localparam int MAX_OPS           = 4096;
  localparam int MAX_FRAMES        = 320;
  localparam int MAX_IMAGES        = 48;
  localparam int MAX_STREAM        = 16384;
  localparam int FRAME_WORDS       = 16;
  localparam int OP_WORDS          = 6;
  localparam int SITES             = 1024;
  localparam int FRAME_OVER        = 1 << 20;

  localparam int FLAG_WAIT         = 0;
  localparam int FLAG_LATENCY      = 1;
  localparam int FLAG_THROUGHPUT   = 2;

  localparam int OP_WRITE          = 8'h01;
  localparam int OP_READ           = 8'h02;
  localparam int OP_POLL           = 8'h03;
  localparam int OP_IDLE           = 8'h04;
  localparam int OP_LOAD           = 8'h05;
  localparam int OP_HIST_CHECK     = 8'h06;
  localparam int OP_THR_CHECK      = 8'h07;
  localparam int OP_LOSS_CHECK     = 8'h08;
  localparam int OP_PMU_AUTO       = 8'h10;
  localparam int OP_PMU_PIN        = 8'h11;
  localparam int OP_PMU_UP         = 8'h12;
  localparam int OP_PMU_DOWN       = 8'h13;
  localparam int OP_REQ_CHECK      = 8'h14;
  localparam int OP_RESET          = 8'h20;
  localparam int OP_APB_SWEEP      = 8'h21;
  localparam int OP_ISO_SWEEP      = 8'h22;
  localparam int OP_TEST_RESET     = 8'h23;
  localparam int OP_REFIT_CUT      = 8'h24;
  localparam int OP_CAL_RELEASE    = 8'h25;
  localparam int OP_RELEASE_CHECK  = 8'h26;
  localparam int OP_STALL          = 8'h30;
  localparam int OP_PIX_STALL_SEEN = 8'h31;
  localparam int OP_FIGURES        = 8'h32;
  localparam int OP_LATENCY_CHECK  = 8'h33;
  localparam int OP_STARVE_CHECK   = 8'h34;
  localparam int OP_MOVE_READY     = 8'h35;
  localparam int OP_BURST          = 8'h36;
  localparam int OP_ISO_FIGURES    = 8'h37;
  localparam int OP_TAKE_SWEEP     = 8'h38;
  localparam int OP_REFIT_SETTLED  = 8'h39;

  localparam int TABLE_WEIGHTS     = 0;
  localparam int TABLE_THRESHOLDS  = 1;
  localparam int TABLE_TARGETS     = 2;
  localparam int TABLE_HIST_SEED   = 3;

  localparam int RESET_CORE        = 1;
  localparam int RESET_APB         = 2;
  localparam int RESET_CAL         = 4;

  localparam int PIN_ACK           = 0;
  localparam int PIN_RST_N         = 1;
  localparam int PIN_ISO           = 2;

  // ---------------------------------------------------------------------------
  // Register map and limits
  // ---------------------------------------------------------------------------

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CAPABILITY    = 16'h0004;
  localparam logic [15:0] REG_COUNT_SHIFT   = 16'h0014;
  localparam logic [15:0] REG_COMMAND       = 16'h001C;
  localparam logic [15:0] REG_STATUS        = 16'h0020;
  localparam logic [15:0] REG_REFIT_CYCLES  = 16'h003C;
  localparam logic [15:0] REG_HIST_FRAMES   = 16'h0040;
  localparam logic [15:0] REG_REF_SLOT      = 16'h0044;
  localparam logic [15:0] BASE_THRESHOLDS   = 16'h1000;
  localparam logic [15:0] BASE_TARGETS      = 16'h1800;
  localparam logic [15:0] BASE_IMAGES       = 16'h2000;
  localparam logic [15:0] BASE_LOSS_LOG     = 16'h2800;
  localparam logic [15:0] BASE_WEIGHTS      = 16'h4000;
  localparam logic [15:0] BASE_HISTOGRAMS   = 16'h8000;
  localparam logic [31:0] ID_VALUE          = 32'h4F52_4310;
  localparam logic [31:0] STATUS_CAL_ON     = 32'h01;
  localparam logic [31:0] STATUS_BUSY       = 32'h02;
  localparam logic [31:0] STATUS_CLEARING   = 32'h10;
  localparam logic [31:0] COMMAND_REFIT     = 32'h01;

  localparam int          FRAME_CYCLES_MAX  = 2048;
  localparam int          MOVE_LATENCY_MAX  = 12;

  // s_pix_tready may stay low with no move waiting only while a queued row
  // writes its losses to the log, one entry per cycle (Millinery-ORC Interface
  // Specification, section 2.2, Flow control). A row holds at most 32 losses
  // (Millinery-ORC Specification, section 5.1, Throughput), so such a stretch
  // lasts 32 cycles at most. The example of section 2.2, a row of 32 losses
  // ahead of three frame ends, reaches 29 of them.
  localparam int          READY_LOW_MAX     = 32;
  localparam real         RESET_NS          = 80.0;
  localparam real         PCLK_PERIOD       = 20.0;
  localparam real         PCLK_PHASE        = 7.389;
  localparam real         PCLK_STEP         = 0.618;
  localparam real         SKEW              = 1.0;
  localparam int          APB_WAIT_LIMIT    = 2000;
  localparam int          BEAT_WAIT_LIMIT   = 40000;
  localparam int          STREAM_WAIT_LIMIT = 200000;
  localparam int          ERROR_LIMIT       = 25;

  // THRESHOLDS_CHANGED is bit 18 of a status word. An expected status word
  // with bit 64 set leaves it to the monitor below.
  localparam logic [63:0] CHANGED_BIT       = 64'h1 << 18;
  localparam int          UNPREDICTED       = 64;
  localparam int          STORE_MARGIN      = 32;
  localparam int          TAKE_OFFSETS      = 16;
  localparam int          TAKE_SETTLE       = 40;
  localparam int          RULE_WORDS        = 13;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         pclk          = 1'b0;
  logic         rst_n         = 1'b1;
  logic         presetn       = 1'b1;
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
  logic         pmu_cal_iso   = 1'b1;
  logic         pmu_cal_rst_n = 1'b0;
  logic         pmu_cal_ack   = 1'b0;
  logic         pmu_cal_req;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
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

  real period_ns = 8.695;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The APB clock starts at an offset unrelated to the core period. Where
  // the two periods are in a ratio of small whole numbers (5:2 at 8.000 ns)
  // its edges keep to a few phases of the core clock, so a sweep sets
  // pclk_phase between its points. The next low phase is then stretched to
  // bring the rising edges to that fraction of the core period. The stretch
  // is rounded up to whole 0.1 ns, so the edges stay 89 ps past a whole
  // 0.1 ns as PCLK_PHASE puts them, and keep clear of the core clock's edges
  // as the unstretched clock does.
  real pclk_phase = -1.0;

  initial begin
    real rise;
    real lag;

    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      if (pclk == 1'b0 && pclk_phase >= 0.0) begin
        rise = $realtime + PCLK_PERIOD / 2.0;
        lag  = pclk_phase * period_ns - (rise - period_ns * $floor(rise / period_ns));
        if (lag < 0.0) lag += period_ns;
        lag = $ceil(lag * 10.0) / 10.0;
        pclk_phase = -1.0;
        #(lag);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  int    errors    = 0;
  string test_name = "";

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Case tables
  // ---------------------------------------------------------------------------

  // Each file starts with its number of entries, which a missing file leaves 0
  logic [31:0] script_words    [OP_WORDS * (MAX_OPS + 1)];
  logic [31:0] frame_words     [FRAME_WORDS * (MAX_FRAMES + 1)];
  logic [15:0] image_words     [1 + MAX_IMAGES * SITES];
  logic [67:0] stream_words    [1 + MAX_STREAM];
  logic [31:0] weight_words    [1 + 4096];
  logic [31:0] threshold_words [1 + 512];
  logic [31:0] target_words    [1 + 512];
  logic [63:0] seed_words      [1 + 2048];
  logic [63:0] hist_expect     [1 + 2048];
  logic [31:0] thr_new         [1 + 512];
  logic [31:0] thr_old         [1 + 512];
  logic [32:0] loss_expect     [1 + 512];

  int op_count     = 0;
  int frame_count  = 0;
  int stream_count = 0;
  int reset_length = 200;
  int watchdog_us  = 4000;
  int frame_first_op [MAX_FRAMES + 2];
  int frame_status   [MAX_FRAMES + 1];

  function automatic string case_file(input string suffix);
    return {"tests/cases/", test_name, "_", suffix, ".hex"};
  endfunction

  function automatic void require_length(input string name, input longint length,
                                         input longint expected);
    if (length != expected) begin
      $display("BENCH FAIL: case file %s holds %0d entries, expected %0d", name, length,
               expected);
      $finish;
    end
  endfunction

  task automatic load_cases();
    int status_seen;
    int first_op;

    foreach (script_words[i]) script_words[i] = '0;
    foreach (frame_words[i]) frame_words[i] = '0;
    foreach (stream_words[i]) stream_words[i] = '0;
    foreach (image_words[i]) image_words[i] = '0;
    weight_words[0]    = '0;
    threshold_words[0] = '0;
    target_words[0]    = '0;
    $readmemh(case_file("script"), script_words);
    $readmemh(case_file("frames"), frame_words);
    $readmemh(case_file("images"), image_words);
    $readmemh(case_file("stream"), stream_words);
    $readmemh(case_file("thresholds"), threshold_words);
    $readmemh(case_file("targets"), target_words);
    $readmemh("tests/cases/weights.hex", weight_words);

    op_count     = int'(script_words[0]);
    reset_length = int'(script_words[1]);
    watchdog_us  = int'(script_words[2]);
    frame_count  = int'(frame_words[0]);
    stream_count = int'(stream_words[0]);
    if (op_count == 0 || op_count > MAX_OPS || frame_count == 0 || frame_count > MAX_FRAMES
        || image_words[0] == 0 || int'(image_words[0]) > MAX_IMAGES || stream_count == 0
        || stream_count > MAX_STREAM || reset_length < 80) begin
      $display("BENCH FAIL: case files for %s are missing or too large", test_name);
      $finish;
    end
    require_length(case_file("thresholds"), threshold_words[0], 512);
    require_length(case_file("targets"), target_words[0], 512);
    require_length("tests/cases/weights.hex", weight_words[0], 4096);

    // Index the script by frame, and each frame by its status word
    first_op = 0;
    for (int frame = 0; frame <= frame_count + 1; frame++) begin
      while (first_op < op_count && op_frame(first_op) < frame) first_op++;
      frame_first_op[frame] = first_op;
    end
    status_seen = 0;
    for (int word = 0; word < stream_count; word++) begin
      if (stream_words[1 + word][63]) begin
        if (status_seen < MAX_FRAMES + 1) frame_status[status_seen] = word;
        status_seen++;
      end
    end
    if (status_seen != frame_count) begin
      fail($sformatf("stream holds %0d status words for %0d frames", status_seen, frame_count));
    end
  endtask

  function automatic logic [31:0] op_word(input int op, input int word);
    return script_words[OP_WORDS * (op + 1) + word];
  endfunction

  function automatic int op_frame(input int op);
    return int'(op_word(op, 0) & 32'hFFFF);
  endfunction

  function automatic bit op_during(input int op);
    return op_word(op, 0)[16];
  endfunction

  function automatic logic [31:0] frame_word(input int frame, input int word);
    return frame_words[FRAME_WORDS * (frame + 1) + word];
  endfunction

  // ---------------------------------------------------------------------------
  // Pixel stream source
  // ---------------------------------------------------------------------------

  int          frame_sending  = -1;
  int          frame_beats    = 0;
  logic        beat_first     = 1'b0;
  logic        beat_final     = 1'b0;
  logic        beat_latency   = 1'b0;
  logic        beat_rate      = 1'b0;
  bit          source_now     = 1'b0;
  bit          source_waiting = 1'b0;

  // Inputs change a skew after the edge, because Verilator lets a task's
  // assignment made on an edge reach the design on that same edge. Right
  // after a reset the first access is offered at once instead.
  task automatic source_skew();
    if (source_now) begin
      source_now = 1'b0;
    end else begin
      #(SKEW);
    end
  endtask

  // The noise must stay identical to pixel() in tests/cases/gen_cases.py,
  // which computes the expected counts from the same formula.
  function automatic logic [15:0] pixel_value(input int image, input logic [31:0] seed,
                                              input logic [15:0] noise_mask,
                                              input logic [3:0] row_mask, input int x,
                                              input int y);
    logic [31:0] value;
    logic [15:0] base;
    logic [16:0] sum;

    base = image_words[1 + image * SITES + (y / 4) * 32 + x / 4];
    if (!row_mask[y % 4] || base == 16'h0) return 16'h0;
    value = seed ^ {18'h0, 7'(y), 7'(x)};
    value = value * 32'h9E37_79B1;
    value = value ^ (value >> 15);
    value = value * 32'h85EB_CA77;
    value = value ^ (value >> 13);
    sum = {1'b0, base} + {1'b0, value[15:0] & noise_mask};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  task automatic put_beat(input logic [127:0] data, input logic user, input logic last,
                          input logic first, input logic final_beat, input logic latency,
                          input logic rate);
    int waited;

    source_skew();
    s_pix_tdata  = data;
    s_pix_tuser  = user;
    s_pix_tlast  = last;
    s_pix_tvalid = 1'b1;
    beat_first   = first;
    beat_final   = final_beat;
    beat_latency = latency;
    beat_rate    = rate;
    waited = 0;
    source_waiting = 1'b1;
    do begin
      @(posedge clk);
      waited++;
      if (waited > BEAT_WAIT_LIMIT) begin
        fail("s_pix_tready stayed low");
        $finish;
      end
    end while (s_pix_tready !== 1'b1);
    source_waiting = 1'b0;
  endtask

  task automatic idle_cycle();
    source_skew();
    s_pix_tvalid = 1'b0;
    beat_first   = 1'b0;
    beat_final   = 1'b0;
    @(posedge clk);
  endtask

  task automatic send_frame(input int frame);
    int          image;
    logic [31:0] seed;
    logic [15:0] noise_mask;
    logic [3:0]  row_mask;
    logic [31:0] breaking;
    int          break_y;
    int          break_beat;
    bit          break_tuser;
    int          idle;
    int          stray;
    logic [31:0] gap_rows;
    int          gap_rate;
    logic [31:0] flags;
    logic [31:0] lfsr;
    logic [127:0] data;
    logic        last;

    image      = int'(frame_word(frame, 0));
    seed       = frame_word(frame, 1);
    noise_mask = frame_word(frame, 2)[15:0];
    row_mask   = frame_word(frame, 2)[19:16];
    breaking   = frame_word(frame, 3);
    idle       = int'(frame_word(frame, 4)[15:0]);
    stray      = int'(frame_word(frame, 4)[31:16]);
    gap_rows   = frame_word(frame, 5);
    gap_rate   = int'(frame_word(frame, 6));
    flags      = frame_word(frame, 7);
    break_y    = breaking[31] ? int'(breaking[14:8]) : -1;
    break_beat = int'(breaking[3:0]);
    break_tuser = breaking[25];
    lfsr = seed | 32'h1;

    // Stray beats and idle cycles ahead of the frame
    for (int beat = 0; beat < stray; beat++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      put_beat({4{lfsr ^ 32'(beat)}}, 1'b0, lfsr[5], 1'b0, 1'b0, 1'b0, 1'b0);
    end
    for (int cycle = 0; cycle < idle; cycle++) begin
      idle_cycle();
    end

    frame_sending = frame;
    frame_beats   = 0;
    for (int y = 0; y < 128; y++) begin
      for (int beat = 0; beat < 16; beat++) begin
        if (y == break_y && beat == break_beat && break_tuser) begin
          frame_beats = FRAME_OVER;
          return;
        end

        // One-cycle gaps in the last pixel row of a site row, and random gaps
        if (y % 4 == 3 && gap_rows[y / 4] && beat == 1 + (y / 4) % 15) begin
          idle_cycle();
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (gap_rate != 0 && int'(lfsr[7:0]) < gap_rate) begin
          idle_cycle();
        end

        for (int k = 0; k < 8; k++) begin
          data[16 * k +: 16] = pixel_value(image, seed, noise_mask, row_mask, 8 * beat + k, y);
        end
        last = (beat == 15);
        if (y == break_y && beat == break_beat) begin
          last = ~last;
        end
        put_beat(data, y == 0 && beat == 0, last, y == 0 && beat == 0,
                 y == 127 && beat == 15, flags[FLAG_LATENCY], flags[FLAG_THROUGHPUT]);
        frame_beats++;
        if (y == break_y && beat == break_beat) begin
          frame_beats = FRAME_OVER;
          idle_cycle();
          return;
        end
      end
    end
    frame_beats = FRAME_OVER;
    source_skew();
    s_pix_tvalid = 1'b0;
    beat_first   = 1'b0;
    beat_final   = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Move stream sink and timing figures
  // ---------------------------------------------------------------------------

  longint      cycle            = 0;
  int          stream_head      = 0;
  int          status_seen      = 0;
  bit          latency_armed    = 1'b0;
  longint      latency_start    = 0;
  int          latency_worst    = 0;
  int          latency_measured = 0;
  int          latency_expected = 0;
  longint      rate_first       = -1;
  longint      rate_last        = -1;
  int          rate_frames      = 0;
  real         rate_start_ns    = 0.0;
  real         rate_end_ns      = 0.0;
  bit          core_live        = 1'b0;
  int          core_up_cycles   = 0;
  int          core_down_edges  = 0;
  int          starve_cycles    = 0;
  int          starve_longest   = 0;
  int          pix_stall_cycles = 0;
  bit          hold_valid       = 1'b0;
  logic [63:0] hold_data        = '0;
  logic        hold_last        = 1'b0;
  int          burst_left       = 0;
  logic [15:0] burst_frame      = '0;
  bit          burst_no_ref     = 1'b0;
  int          burst_index      = 0;
  logic        burst_changed    [256];
  logic [63:0] expected_care    = '1;

  // A frame that breaks at its first beat sends its status word alone
  function automatic logic [63:0] burst_status(input logic [15:0] frame, input bit no_ref);
    return {1'b1, 45'h0, no_ref, 1'b1, frame};
  endfunction

  function automatic string move_text(input logic [63:0] word);
    if (word[63]) begin
      return {$sformatf("status frame %0d error %0d noref %0d changed %0d", word[15:0],
                        word[16], word[17], word[18]),
              $sformatf(" unfilled %0d losses %0d (%016h)", word[42:32], word[58:48], word)};
    end
    return $sformatf("move row %0d %0d->%0d kind %0d frame %0d (%016h)", word[20:16],
                     word[4:0], word[12:8], word[25:24], word[47:32], word);
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Core judged only once its reset has acted and been released for a while
    if (rst_n !== 1'b1) begin
      core_up_cycles = 0;
      core_down_edges++;
    end else begin
      core_down_edges = 0;
      if (core_up_cycles < 1000) core_up_cycles++;
    end

    // Pixel handshakes
    if (s_pix_tvalid === 1'b1 && s_pix_tready === 1'b1) begin
      if (beat_first && beat_rate) begin
        if (rate_first < 0) begin
          rate_first    = cycle;
          rate_start_ns = $realtime;
        end
        rate_last = cycle;
        rate_frames++;
      end
      if (beat_final && beat_rate) begin
        rate_end_ns = $realtime;
      end
      if (beat_final && beat_latency) begin
        latency_armed = 1'b1;
        latency_start = cycle;
        latency_expected++;
      end
    end
    if (core_live && s_pix_tvalid === 1'b1 && s_pix_tready !== 1'b1) begin
      pix_stall_cycles++;
    end

    // First move of the last row after a measured frame
    if (latency_armed && m_move_tvalid === 1'b1) begin
      if (m_move_tdata[63]) begin
        fail("a measured frame sent its status word before a move of the last row");
        latency_armed = 1'b0;
      end else if (m_move_tdata[20:16] == 5'd31) begin
        latency_armed = 1'b0;
        latency_measured++;
        if (int'(cycle - latency_start) > latency_worst) begin
          latency_worst = int'(cycle - latency_start);
        end
      end
    end

    // Expected words, the status words of a burst of one-beat frames first
    if (core_live && m_move_tvalid === 1'b1 && m_move_tready === 1'b1) begin
      if (burst_left > 0) begin
        if ((m_move_tdata & ~CHANGED_BIT) !== burst_status(burst_frame, burst_no_ref)
            || m_move_tlast !== 1'b1) begin
          fail($sformatf("burst word is %s, expected %s", move_text(m_move_tdata),
                         move_text(burst_status(burst_frame, burst_no_ref))));
        end
        burst_changed[burst_index % 256] = m_move_tdata[18];
        burst_index++;
        burst_frame++;
        burst_left--;
      end else if (stream_head >= stream_count) begin
        fail($sformatf("unexpected word: %s", move_text(m_move_tdata)));
      end else begin
        expected_care = stream_words[1 + stream_head][UNPREDICTED] ? ~CHANGED_BIT : '1;
        if ((m_move_tdata & expected_care)
            !== (stream_words[1 + stream_head][63:0] & expected_care)) begin
          fail($sformatf("word %0d is %s, expected %s", stream_head, move_text(m_move_tdata),
                         move_text(stream_words[1 + stream_head][63:0])));
        end
        if (m_move_tlast !== stream_words[1 + stream_head][63]) begin
          fail($sformatf("word %0d has tlast %b", stream_head, m_move_tlast));
        end
        if (stream_words[1 + stream_head][63]) status_seen++;
        stream_head++;
      end
    end

    // AXI stability of a stalled word
    if (core_live && core_up_cycles > 2 && hold_valid) begin
      if (m_move_tvalid !== 1'b1) begin
        fail("m_move_tvalid fell before its handshake");
      end else if (m_move_tdata !== hold_data || m_move_tlast !== hold_last) begin
        fail($sformatf("a stalled word changed from %016h to %016h", hold_data, m_move_tdata));
      end
    end
    hold_valid = rst_n === 1'b1 && m_move_tvalid === 1'b1 && m_move_tready !== 1'b1;
    hold_data  = m_move_tdata;
    hold_last  = m_move_tlast;

    // Pixel stream open after a core reset
    if (core_live && core_up_cycles == 17 && s_pix_tready !== 1'b1) begin
      fail("s_pix_tready still low 16 cycles after the core reset");
    end

    // The pixel stream may stall only behind waiting moves or queued losses
    if (core_live && core_up_cycles > 32) begin
      if (s_pix_tready !== 1'b1 && m_move_tvalid !== 1'b1) begin
        starve_cycles++;
        if (starve_cycles > starve_longest) starve_longest = starve_cycles;
        if (starve_cycles == READY_LOW_MAX + 1) begin
          fail($sformatf("s_pix_tready low for %0d cycles with no move waiting",
                         READY_LOW_MAX + 1));
        end
      end else begin
        starve_cycles = 0;
      end
    end

    // Ports quiet once the reset has acted
    if (rst_n === 1'b0 && core_down_edges > 1) begin
      if (s_pix_tready !== 1'b0) fail("s_pix_tready high in core reset");
      if (m_move_tvalid !== 1'b0) fail("m_move_tvalid high in core reset");
      if (m_move_tdata !== 64'h0 || m_move_tlast !== 1'b0) fail("move word not 0 in core reset");
      if (pmu_cal_req !== 1'b0) fail("pmu_cal_req high in core reset");
    end
  end

  // ---------------------------------------------------------------------------
  // THRESHOLDS_CHANGED monitor
  // ---------------------------------------------------------------------------

  // A status word is taken into the output register one edge before it is
  // first seen with m_move_tvalid, and it reports the stores into the threshold
  // table after the previous take up to and including its own. An APB write to
  // THRESHOLDS stores in a core cycle after its setup phase, and it has stored
  // once PREADY is seen (Millinery-ORC Interface Specification, section 6.2), so
  // a status word taken within that window may report it or leave it to the
  // next one, and one of the two must. Refit write-backs are not seen at the
  // ports, so from the refit command until a STATUS read shows REFIT_BUSY low
  // the bit is free, and it is held free for STORE_MARGIN more cycles because
  // the last store can follow REFIT_BUSY by a few cycles. A transfer that ends
  // with PSLVERR or meets a reset may or may not store, up to STORE_MARGIN
  // cycles after its end. Elsewhere the bit must read 0, and 1 after a write
  // made wholly since the previous take.

  // Transfer events. Each is applied at the next core edge after the take
  // that the edge shows, because that take happened one edge earlier.
  bit  store_begin     = 1'b0;
  bit  store_end       = 1'b0;
  bit  store_made      = 1'b0;
  real store_end_ns    = 0.0;
  bit  refit_begin     = 1'b0;
  bit  refit_end       = 1'b0;
  real refit_end_ns    = 0.0;

  // Monitor state
  real edge_prev_ns    = 0.0;
  real take_prev_ns    = 0.0;
  bit  move_prev_valid = 1'b0;
  bit  move_prev_ready = 1'b0;
  bit  move_prev_live  = 1'b0;
  bit  store_open      = 1'b0;
  bit  store_void      = 1'b0;
  int  store_takes     = 0;
  int  store_ones      = 0;
  bit  store_inside    = 1'b0;
  bit  straddle        = 1'b0;
  int  straddle_ones   = 0;
  real maybe_until_ns  = -1.0;
  bit  refit_open      = 1'b0;
  real refit_until_ns  = -1.0;
  int  refit_takes     = 0;
  int  refit_ones      = 0;
  int  changed_checked = 0;
  int  changed_free    = 0;

  // The move sequencer's rule (Millinery-ORC Interface Specification, section
  // 3.1): round f was judged with one table when THRESHOLDS_CHANGED is 0 in
  // status words f-k to f+1, where f-k is the latest word before f with
  // FRAMING_ERROR 0 and k is at most RULE_WORDS, else in words f-13 to f+1, or
  // in every word since the core reset. After a refit or an abort, f must be
  // received after its end was seen. The bench requires the rule to find such
  // a round after each refit that the script marks.
  logic [1:0]  rule_word       [16];
  logic [15:0] rule_frame      [16];
  bit          rule_late       [16];
  int          rule_count      = 0;
  real         rule_end_ns     = -1.0;
  bit          rule_settled    = 1'b0;
  int          rule_round      = 0;
  int          rule_after      = 0;

  task automatic rule_receive(input logic [63:0] word);
    int f;
    int low;
    bit clean;

    rule_word[rule_count % 16]  = {word[16], word[18]};
    rule_frame[rule_count % 16] = word[15:0];
    rule_late[rule_count % 16]  = rule_end_ns >= 0.0 && $realtime > rule_end_ns;
    if (rule_late[rule_count % 16]) rule_after++;
    rule_count++;

    // Round f, now that word f+1 has come
    f = rule_count - 2;
    if (f < 0 || rule_settled || !rule_late[f % 16]) return;
    low = f - RULE_WORDS < 0 ? 0 : f - RULE_WORDS;
    for (int back = 1; back <= RULE_WORDS && f - back >= 0; back++) begin
      if (rule_word[(f - back) % 16][1] == 1'b0) begin
        low = f - back;
        break;
      end
    end
    clean = 1'b1;
    for (int index = low; index <= f + 1; index++) begin
      if (rule_word[index % 16][0] !== 1'b0) clean = 1'b0;
    end
    if (clean) begin
      rule_settled = 1'b1;
      rule_round   = int'(rule_frame[f % 16]);
    end
  endtask

  task automatic changed_take(input logic [15:0] frame, input logic changed);
    bit may;

    may = store_open || store_inside || straddle || maybe_until_ns > take_prev_ns
          || refit_open || refit_until_ns > take_prev_ns;
    if (store_inside && changed !== 1'b1) begin
      fail({$sformatf("status word of frame %0d reads THRESHOLDS_CHANGED %b", frame, changed),
            " after a threshold write made since the previous status word"});
    end else if (!may && changed !== 1'b0) begin
      fail({$sformatf("status word of frame %0d reads THRESHOLDS_CHANGED %b", frame, changed),
            " with no table write since the previous status word"});
    end
    if (store_inside || !may) changed_checked++;
    else changed_free++;

    // A write across the previous take is reported in one of the words
    // taken while it ran, or in this one
    if (straddle) begin
      straddle = 1'b0;
      if (straddle_ones == 0 && changed !== 1'b1) begin
        fail($sformatf("a threshold write across a take is reported by no status word to frame %0d",
                       frame));
      end
    end
    if (store_open) begin
      store_takes++;
      if (changed === 1'b1) store_ones++;
    end
    if (refit_open || refit_until_ns > take_prev_ns) begin
      refit_takes++;
      if (changed === 1'b1) refit_ones++;
    end
    store_inside = 1'b0;
    take_prev_ns = edge_prev_ns;
  endtask

  always @(posedge clk) begin
    if (!core_live || rst_n !== 1'b1) begin
      // A core reset clears the flag and stops the partition. A transfer in
      // flight may still store after the release.
      store_inside   = 1'b0;
      straddle       = 1'b0;
      refit_open     = 1'b0;
      refit_until_ns = -1.0;
      if (store_open) store_void = 1'b1;
      take_prev_ns    = $realtime;
      move_prev_live  = 1'b0;
      rule_count      = 0;
    end else begin
      if (move_prev_live && m_move_tvalid === 1'b1 && m_move_tlast === 1'b1
          && (move_prev_valid !== 1'b1 || move_prev_ready === 1'b1)) begin
        changed_take(m_move_tdata[15:0], m_move_tdata[18]);
      end
      move_prev_live = 1'b1;
    end
    move_prev_valid = m_move_tvalid === 1'b1;
    move_prev_ready = m_move_tready === 1'b1;

    // Events since the previous edge, all later than the take just handled
    if (store_end) begin
      store_end  = 1'b0;
      store_open = 1'b0;
      if (store_void || !store_made) begin
        if (store_end_ns + STORE_MARGIN * period_ns > maybe_until_ns) begin
          maybe_until_ns = store_end_ns + STORE_MARGIN * period_ns;
        end
      end else if (store_takes == 0) begin
        store_inside = 1'b1;
      end else begin
        straddle      = 1'b1;
        straddle_ones = store_ones;
      end
    end
    if (store_begin) begin
      store_begin = 1'b0;
      store_open  = 1'b1;
      store_void  = rst_n !== 1'b1;
      store_takes = 0;
      store_ones  = 0;
    end
    if (refit_end) begin
      refit_end = 1'b0;
      if (refit_open) begin
        refit_open     = 1'b0;
        refit_until_ns = refit_end_ns + STORE_MARGIN * period_ns;
        rule_end_ns    = refit_end_ns;
        rule_settled   = 1'b0;
        rule_after     = 0;
      end
    end
    if (refit_begin) begin
      refit_begin = 1'b0;
      refit_open  = 1'b1;
      refit_takes = 0;
      refit_ones  = 0;
    end

    // Status words received, for the rule
    if (core_live && rst_n === 1'b1 && m_move_tvalid === 1'b1 && m_move_tready === 1'b1
        && m_move_tlast === 1'b1) begin
      rule_receive(m_move_tdata);
    end
    edge_prev_ns = $realtime;
  end

  // After a refit that ran over status words, one of them must report its
  // stores. After any refit or abort, the rule must find the table settled.
  task automatic refit_settled_check(input bit stored);
    if (stored) begin
      $display("THRESHOLDS_CHANGED read 1 in %0d of %0d status words during the last refit",
               refit_ones, refit_takes);
      if (refit_takes == 0 || refit_ones == 0) begin
        fail($sformatf("no status word during the refit reads THRESHOLDS_CHANGED 1 (%0d taken)",
                       refit_takes));
      end
    end
    if (rule_end_ns < 0.0 || !rule_settled) begin
      fail($sformatf("the sequencer's rule finds no round settled in %0d status words %s",
                     rule_after, "after the end of the refit"));
    end else begin
      $display("table settled for round %0d by the sequencer's rule, %0d words after the refit",
               rule_round, rule_after);
    end
    rule_end_ns = -1.0;
  endtask

  bit apb_live       = 1'b0;
  int apb_down_edges = 0;

  // APB outputs in reset and with an error
  always @(posedge pclk) begin
    apb_down_edges = presetn === 1'b1 ? 0 : apb_down_edges + 1;
    if (apb_down_edges > 1) begin
      if (pready !== 1'b0) fail("pready high in APB reset");
      if (pslverr !== 1'b0) fail("pslverr high in APB reset");
      if (prdata !== 32'h0) fail("prdata not zero in APB reset");
    end
    if (apb_live && presetn === 1'b1 && psel === 1'b1 && penable === 1'b1 && pready === 1'b1
        && pslverr === 1'b1 && prdata !== 32'h0) begin
      fail($sformatf("PSLVERR with read data %08h at %04h", prdata, paddr));
    end
    if (apb_live && presetn === 1'b1 && psel === 1'b1 && pwrite === 1'b1
        && prdata !== 32'h0) begin
      fail($sformatf("read data %08h during a write at %04h", prdata, paddr));
    end
  end

  task automatic wait_stream(input int frames);
    int waited;

    waited = 0;
    while (status_seen < frames) begin
      @(posedge clk);
      waited++;
      if (waited > STREAM_WAIT_LIMIT) begin
        fail($sformatf("status word of frame %0d never came (%0d of %0d words)", status_seen,
                       stream_head, stream_count));
        $finish;
      end
    end
  endtask

  // Frames that break at their first beat, one a cycle, each answered by its
  // status word alone. They run the frame number and FRAMING_ERRORS far faster
  // than whole frames could.
  task automatic send_burst(input int count, input logic [15:0] first, input bit no_ref);
    int waited;

    burst_frame  = first;
    burst_no_ref = no_ref;
    burst_left   = count;
    for (int beat = 0; beat < count; beat++) begin
      put_beat({8{16'(beat)}}, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    end
    idle_cycle();
    waited = 0;
    while (burst_left > 0) begin
      @(posedge clk);
      waited++;
      if (waited > STREAM_WAIT_LIMIT) begin
        fail($sformatf("%0d status words of the burst never came", burst_left));
        $finish;
      end
    end
  endtask

  // A core reset loses every word of the frames in flight.
  function automatic void flush_in_flight();
    int frame;

    frame = frame_sending;
    if (frame >= 0 && status_seen <= frame) begin
      stream_head   = frame_status[frame] + 1;
      status_seen   = frame + 1;
      latency_armed = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  bit  apb_busy       = 1'b0;
  bit  apb_now        = 1'b0;
  real apb_end        = -1.0;
  real refit_setup_ns = -1.0;
  real refit_acked_ns = -1.0;
  int  apb_setups     = 0;
  int  apb_edges      = 0;

  task automatic apb_transfer(input bit write, input logic [15:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error, output bit completed);
    int waited;

    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    if (apb_now) begin
      apb_now = 1'b0;
    end else if ($realtime != apb_end) begin
      @(posedge pclk);
      #(SKEW);
    end
    rdata     = '0;
    error     = 1'b0;
    completed = 1'b0;

    // Setup phase
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = wdata;
    apb_setups++;
    apb_edges = 1;
    if (write && address == REG_COMMAND && (wdata & COMMAND_REFIT) != 0) begin
      refit_setup_ns = $realtime;
      refit_acked_ns = -1.0;
      refit_begin    = 1'b1;
    end
    if (write && address >= BASE_THRESHOLDS && address < BASE_TARGETS) begin
      store_begin = 1'b1;
    end
    @(posedge pclk);

    // Access phase, abandoned when the APB reset asserts
    if (presetn === 1'b1) begin
      #(SKEW);
      penable = 1'b1;
      waited  = 0;
      forever begin
        @(posedge pclk);
        apb_edges++;
        if (presetn !== 1'b1) break;
        if (pready === 1'b1) begin
          rdata     = prdata;
          error     = pslverr;
          completed = 1'b1;
          if (write && address == REG_COMMAND && (wdata & COMMAND_REFIT) != 0 && !error) begin
            refit_acked_ns = $realtime;
          end
          break;
        end
        waited++;
        if (waited > APB_WAIT_LIMIT) begin
          fail($sformatf("APB transfer at %04h never completed", address));
          $finish;
        end
      end
    end

    // Store and refit windows end at the PREADY edge
    if (write && address >= BASE_THRESHOLDS && address < BASE_TARGETS) begin
      store_end    = 1'b1;
      store_made   = completed && !error;
      store_end_ns = $realtime;
    end
    if (write && address == REG_COMMAND && (wdata & COMMAND_REFIT) != 0
        && (!completed || error)) begin
      refit_end    = 1'b1;
      refit_end_ns = $realtime;
    end
    if (!write && address == REG_STATUS && completed && !error && (rdata & STATUS_BUSY) == 0) begin
      refit_end    = 1'b1;
      refit_end_ns = $realtime;
    end
    #(SKEW);
    psel     = 1'b0;
    penable  = 1'b0;
    apb_end  = $realtime;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data,
                           input bit expect_error);
    logic [31:0] rdata;
    bit          error;
    bit          completed;

    apb_transfer(1'b1, address, data, rdata, error, completed);
    if (!completed) begin
      fail($sformatf("APB write at %04h abandoned", address));
    end else if (error !== expect_error) begin
      fail($sformatf("APB write %08h at %04h gave PSLVERR %0d, expected %0d", data, address,
                     error, expect_error));
    end else if (rdata !== 32'h0) begin
      fail($sformatf("APB write at %04h returned read data %08h", address, rdata));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit completed;

    apb_transfer(1'b0, address, '0, data, error, completed);
    if (!completed || error) begin
      fail($sformatf("APB read at %04h failed (PSLVERR %0d)", address, error));
    end
  endtask

  task automatic apb_check(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input bit expect_error);
    logic [31:0] rdata;
    bit          error;
    bit          completed;

    apb_transfer(1'b0, address, '0, rdata, error, completed);
    if (!completed) begin
      fail($sformatf("APB read at %04h abandoned", address));
    end else if (error !== expect_error) begin
      fail($sformatf("APB read at %04h gave PSLVERR %0d, expected %0d (data %08h)", address,
                     error, expect_error, rdata));
    end else if (error && rdata !== 32'h0) begin
      fail($sformatf("APB read at %04h with PSLVERR returned %08h", address, rdata));
    end else if ((rdata & mask) !== (expected & mask)) begin
      fail($sformatf("APB read at %04h gave %08h, expected %08h under mask %08h", address,
                     rdata, expected, mask));
    end
  endtask

  task automatic apb_poll(input logic [15:0] address, input logic [31:0] expected,
                          input logic [31:0] mask, input int limit);
    logic [31:0] rdata;

    for (int attempt = 0; attempt < limit; attempt++) begin
      apb_read(address, rdata);
      if ((rdata & mask) === (expected & mask)) return;
    end
    fail($sformatf("APB poll at %04h: %08h never reached %08h under mask %08h", address, rdata,
                   expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Power controller
  // ---------------------------------------------------------------------------

  bit pmu_auto = 1'b1;
  bit pmu_on   = 1'b0;
  bit pmu_busy = 1'b0;

  task automatic pmu_pin(input int pin, input logic value);
    @(posedge clk);
    #(SKEW);
    case (pin)
      PIN_ACK:   pmu_cal_ack   = value;
      PIN_RST_N: pmu_cal_rst_n = value;
      default:   pmu_cal_iso   = value;
    endcase
  endtask

  // Rail up, then acknowledge, reset release and isolation release
  task automatic pmu_power_up();
    pmu_busy = 1'b1;
    repeat (16) @(posedge clk);
    pmu_pin(PIN_ACK, 1'b1);
    repeat (8) @(posedge clk);
    pmu_pin(PIN_RST_N, 1'b1);
    repeat (8) @(posedge clk);
    pmu_pin(PIN_ISO, 1'b0);
    pmu_on   = 1'b1;
    pmu_busy = 1'b0;
  endtask

  task automatic pmu_power_down();
    pmu_busy = 1'b1;
    repeat (16) @(posedge clk);
    pmu_pin(PIN_ISO, 1'b1);
    repeat (8) @(posedge clk);
    pmu_pin(PIN_RST_N, 1'b0);
    repeat (8) @(posedge clk);
    pmu_pin(PIN_ACK, 1'b0);
    pmu_on   = 1'b0;
    pmu_busy = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (pmu_auto && core_live && !pmu_busy) begin
        if (pmu_cal_req === 1'b1 && !pmu_on) begin
          pmu_power_up();
        end else if (pmu_cal_req !== 1'b1 && pmu_on) begin
          pmu_power_down();
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Asserts the chosen resets together for the minimum length, then offers an
  // access on each released side in its first cycle.
  task automatic pulse_reset(input int which, input real length,
                             input logic [31:0] count_shift);
    #(SKEW);
    if (which & RESET_CORE) begin
      flush_in_flight();
      rst_n = 1'b0;
    end
    if (which & RESET_APB) begin
      presetn = 1'b0;
    end
    if (which & RESET_CAL) begin
      pmu_cal_rst_n = 1'b0;
    end
    #(length);
    if (which & RESET_CAL) pmu_cal_rst_n = 1'b1;
    if (which & RESET_APB) presetn = 1'b1;
    if (which & RESET_CORE) begin
      rst_n = 1'b1;
      source_now = !source_waiting;
    end
    apb_now = !apb_busy;
    fork
      after_reset_accesses(which, count_shift);
    join_none
    wait (apb_busy);
  endtask

  task automatic after_reset_accesses(input int which, input logic [31:0] count_shift);
    logic [31:0] rdata;
    bit          error;
    bit          completed;

    // With the core up, a core access offered while the synchronized presetn
    // is still low waits for it and is then answered normally.
    if ((which & RESET_APB) && !(which & RESET_CORE)) begin
      apb_check(REG_COUNT_SHIFT, count_shift, 32'hFFFF_FFFF, 1'b0);
    end
    if (which & RESET_APB) begin
      apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    end
    if (which & RESET_CORE) begin
      apb_transfer(1'b0, REG_COUNT_SHIFT, '0, rdata, error, completed);
      if (!completed || (error ? rdata !== 32'h0 : rdata !== 32'h8)) begin
        fail($sformatf("COUNT_SHIFT read after core reset gave %08h, PSLVERR %0d", rdata, error));
      end
    end
    if (which & RESET_CAL) begin
      apb_transfer(1'b0, BASE_HISTOGRAMS, '0, rdata, error, completed);
      if (!completed || rdata !== 32'h0) begin
        fail($sformatf("histogram read after partition reset gave %08h, PSLVERR %0d", rdata,
                       error));
      end
    end
  endtask

  // The acknowledge's crossing is not visible at the ports, so at each offset
  // either outcome is accepted, and the sweep as a whole must show both.
  // After the first 24 core or 10 pclk offsets, the offsets run on until a
  // read and a write at one offset have both ended before their reset, so
  // that every cycle of a transfer is swept at any clock ratio.
  localparam int SWEEP_OFFSETS = 48;

  task automatic apb_reset_sweep(input int side, input logic [15:0] address,
                                 input logic [31:0] value, input logic [31:0] neighbour);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    int          offsets;
    int          offset;
    int          ended;
    int          normal;
    int          refused;
    int          setups;
    real         reset_ns;
    real         phase;
    logic [31:0] written;

    offsets = side == RESET_CORE ? 24 : 10;
    offset  = 0;
    phase   = 0.0;
    ended   = 0;
    normal  = 0;
    refused = 0;
    while (offset < offsets
           || ((ended < 2 || normal == 0 || refused == 0) && offset < SWEEP_OFFSETS)) begin
      ended = 0;
      for (int write = 0; write < 2; write++) begin
        written = value ^ 32'h5A5A_A5A5 ^ 32'(offset);
        setups  = apb_setups;
        fork
          apb_transfer(1'(write), address, written, rdata, error, completed);
          begin
            wait (apb_setups != setups);
            if (side == RESET_CORE) begin
              repeat (offset) @(posedge clk);
              #(SKEW);
              reset_ns = $realtime;
              rst_n = 1'b0;
              #(RESET_NS);
              rst_n = 1'b1;
            end else begin
              repeat (offset) @(posedge pclk);
              #(SKEW);
              reset_ns = $realtime;
              presetn = 1'b0;
              #(RESET_NS);
              presetn = 1'b1;
            end
          end
        join
        if (completed && reset_ns >= apb_end - SKEW) ended++;
        phase      = phase + PCLK_STEP - $floor(phase + PCLK_STEP);
        pclk_phase = phase;
        if (side == RESET_CORE && !completed) begin
          fail($sformatf("core reset at offset %0d left an APB transfer unfinished", offset));
        end
        if (completed && !error) normal++;
        if (!completed || error) refused++;
        if (!write && completed && !(error ? rdata === 32'h0 : rdata === value)) begin
          fail($sformatf("read met a reset at offset %0d: %08h with PSLVERR %0d, expected %08h",
                         offset, rdata, error, value));
        end
        repeat (40) @(posedge clk);
        apb_check(address + 16'h4, neighbour, 32'hFFFF_FFFF, 1'b0);
        if (write) begin
          apb_read(address, rdata);
          if (completed && !error && rdata !== written) begin
            fail($sformatf("write acknowledged at offset %0d did not land: %08h", offset, rdata));
          end else if (rdata !== written && rdata !== value) begin
            fail($sformatf("write met a reset at offset %0d and left %08h", offset, rdata));
          end
          apb_write(address, value, 1'b0);
        end
        apb_check(address, value, 32'hFFFF_FFFF, 1'b0);
      end
      offset++;
    end
    if (ended < 2) begin
      fail($sformatf("reset sweep on side %0d did not pass the end of a transfer in %0d offsets",
                     side, offset));
    end
    if (normal == 0 || refused == 0) begin
      fail($sformatf("reset sweep on side %0d did not span the transfer (%0d normal, %0d refused)",
                     side, normal, refused));
    end
    $display("reset sweep on side %0d: %0d offsets, %0d normal and %0d refused", side, offset,
             normal, refused);
  endtask

  // In test mode the APB side leaves reset with presetn itself, so a read of
  // ID offered as presetn rises takes no more pclk edges than any other.
  task automatic test_mode_apb_reset();
    int steady;

    @(posedge clk);
    #(SKEW);
    test_mode = 1'b1;
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    steady = apb_edges;
    #(SKEW);
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    apb_now = 1'b1;
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    if (apb_edges > steady) begin
      fail($sformatf("ID read as presetn rose in test mode took %0d pclk edges, %0d otherwise",
                     apb_edges, steady));
    end

    // The partition reset follows rst_n in test mode, so pmu_cal_rst_n low
    // leaves the partition ready while pmu_cal_iso is low (Millinery-ORC
    // Specification, section 4.1).
    pmu_pin(PIN_RST_N, 1'b0);
    repeat (4) @(posedge clk);
    apb_check(REG_STATUS, pmu_cal_iso ? 32'h0 : STATUS_CAL_ON, STATUS_CAL_ON, 1'b0);
    pmu_pin(PIN_RST_N, 1'b1);
    repeat (4) @(posedge clk);
    @(posedge clk);
    #(SKEW);
    test_mode = 1'b0;
  endtask

  // A weight write to the first word of bank 0 meets a core reset, and a
  // frame is offered from the release on. Only pixels 0 to 3 of beat (0,0)
  // are lit and site 0's threshold is half scale, so site 0 must be occupied
  // in the frame's image exactly when the word read back after the reset
  // holds lit weights (Millinery-ORC Interface Specification, sections 5.2 and
  // 6.2). Target mask 0 is emptied first, so each frame sends its status word
  // alone.
  localparam int START_OFFSETS = 24;

  task automatic start_weight_sweep();
    logic [31:0]  rdata;
    logic [31:0]  written;
    logic [31:0]  held;
    logic [31:0]  slot;
    logic [127:0] data;
    logic [17:0]  sum;
    logic         occupied;
    bit           error;
    bit           completed;
    int           setups;
    int           landed;
    int           kept;
    int           waited;

    // Quiet core, empty mask 0, known weights and threshold
    @(posedge clk);
    #(SKEW);
    stall_on      = 1'b0;
    m_move_tready = 1'b1;
    frame_sending = -1;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    for (int row = 0; row < 32; row++) begin
      apb_write(BASE_TARGETS + 16'(4 * row), 32'h0, 1'b0);
    end
    apb_write(BASE_THRESHOLDS, 32'h8000_8000, 1'b0);
    apb_write(BASE_WEIGHTS, 32'h0, 1'b0);
    held   = 32'h0;
    landed = 0;
    kept   = 0;

    for (int offset = 0; offset < START_OFFSETS; offset++) begin
      written = ~held;
      stream_words[1 + stream_count] = {3'b000, 1'b1, 64'h8000_0000_0002_0000};
      stream_count++;
      setups = apb_setups;
      fork
        apb_transfer(1'b1, BASE_WEIGHTS, written, rdata, error, completed);
        begin
          wait (apb_setups != setups);
          repeat (offset) @(posedge clk);
          #(SKEW);
          rst_n = 1'b0;
          #(RESET_NS);
          rst_n = 1'b1;
          source_now = 1'b1;
          for (int y = 0; y < 128; y++) begin
            for (int beat = 0; beat < 16; beat++) begin
              data = (y == 0 && beat == 0) ? {64'h0, {4{16'hFFFF}}} : '0;
              put_beat(data, y == 0 && beat == 0, beat == 15, 1'b0, 1'b0, 1'b0, 1'b0);
            end
          end
          source_skew();
          s_pix_tvalid = 1'b0;
        end
      join
      if (!completed) begin
        fail($sformatf("core reset at offset %0d left a weight write unfinished", offset));
      end

      waited = 0;
      while (stream_head < stream_count) begin
        @(posedge clk);
        waited++;
        if (waited > STREAM_WAIT_LIMIT) begin
          fail($sformatf("status word of the frame after offset %0d never came", offset));
          $finish;
        end
      end

      // The frame is judged with the weights that the word holds
      apb_read(BASE_WEIGHTS, rdata);
      if (completed && !error && rdata !== written) begin
        fail($sformatf("weight write acknowledged at offset %0d did not land: %08h", offset,
                       rdata));
      end else if (rdata !== written && rdata !== held) begin
        fail($sformatf("weight write met a reset at offset %0d and left %08h", offset, rdata));
      end
      if (rdata === written) landed++;
      else kept++;
      held = rdata;
      sum = 18'(rdata[7:0]) + 18'(rdata[15:8]) + 18'(rdata[23:16]) + 18'(rdata[31:24]);
      occupied = ((34'(sum) * 34'hFFFF) >> 8) >= 34'h8000;
      apb_read(REG_REF_SLOT, slot);
      apb_read(BASE_IMAGES + 16'(128 * slot[2:0]), rdata);
      if (rdata[0] !== occupied) begin
        fail($sformatf("frame after a core reset at offset %0d of a weight write shows site 0 %s",
                       offset, "unlike the weights that its bank holds"));
      end
    end
    if (landed == 0 || kept == 0) begin
      fail($sformatf("start weight sweep did not span the write (%0d landed, %0d kept)", landed,
                     kept));
    end
    $display("start weight sweep: %0d writes landed and %0d kept across the core reset", landed,
             kept);
  endtask

  // ---------------------------------------------------------------------------
  // Bulk tables and checks
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] weight_address(input int index);
    return BASE_WEIGHTS | 16'(index / 1024) << 12 | 16'((index % 1024) / 2) << 3
           | 16'(index % 2) << 2;
  endfunction

  function automatic logic [15:0] hist_address(input int line, input int half);
    return BASE_HISTOGRAMS | 16'(line / 512) << 12 | 16'(line % 512) << 3 | 16'(half) << 2;
  endfunction

  task automatic load_table(input int table_id, input logic [31:0] argument);
    case (table_id)
      TABLE_WEIGHTS: begin
        for (int index = 0; index < 4096; index++) begin
          if (argument[index / 1024]) begin
            apb_write(weight_address(index), weight_words[1 + index], 1'b0);
          end
        end
      end
      TABLE_THRESHOLDS: begin
        for (int index = 0; index < 512; index++) begin
          apb_write(BASE_THRESHOLDS + 16'(4 * index), threshold_words[1 + index], 1'b0);
        end
      end
      TABLE_TARGETS: begin
        for (int index = 0; index < 32 * int'(argument); index++) begin
          apb_write(BASE_TARGETS + 16'(4 * index), target_words[1 + index], 1'b0);
        end
      end
      default: begin
        seed_words[0] = '0;
        $readmemh(case_file("histseed"), seed_words);
        require_length(case_file("histseed"), seed_words[0], 2048);
        for (int line = 0; line < 2048; line++) begin
          apb_write(hist_address(line, line % 2), seed_words[1 + line][32 * (line % 2) +: 32],
                    1'b0);
        end
      end
    endcase
  endtask

  task automatic hist_check(input int snapshot, input int stride);
    logic [31:0] rdata;
    int          line;

    hist_expect[0] = '0;
    $readmemh(case_file($sformatf("hist%0d", snapshot)), hist_expect);
    require_length(case_file($sformatf("hist%0d", snapshot)), hist_expect[0], 2048);
    for (int step = 0; step * stride < 2048; step++) begin
      line = step * stride + step % stride;
      if (line >= 2048) break;
      for (int half = 0; half < 2; half++) begin
        apb_read(hist_address(line, half), rdata);
        if (rdata !== hist_expect[1 + line][32 * half +: 32]) begin
          fail($sformatf("histogram bank %0d word %0d half %0d is %08h, expected %08h",
                         line / 512, line % 512, half, rdata,
                         hist_expect[1 + line][32 * half +: 32]));
        end
      end
    end
  endtask

  task automatic thr_check(input int new_snapshot, input int old_snapshot, input bit either);
    logic [31:0] rdata;
    logic [15:0] value;
    logic [15:0] fresh;
    logic [15:0] stale;
    int          took_new;
    int          kept_old;

    thr_new[0] = '0;
    thr_old[0] = '0;
    $readmemh(case_file($sformatf("thr%0d", new_snapshot)), thr_new);
    $readmemh(case_file($sformatf("thr%0d", old_snapshot)), thr_old);
    require_length(case_file($sformatf("thr%0d", new_snapshot)), thr_new[0], 512);
    require_length(case_file($sformatf("thr%0d", old_snapshot)), thr_old[0], 512);
    took_new = 0;
    kept_old = 0;
    for (int index = 0; index < 512; index++) begin
      apb_read(BASE_THRESHOLDS + 16'(4 * index), rdata);
      for (int half = 0; half < 2; half++) begin
        value = rdata[16 * half +: 16];
        fresh = thr_new[1 + index][16 * half +: 16];
        stale = thr_old[1 + index][16 * half +: 16];
        if (!either && value !== fresh) begin
          fail($sformatf("threshold of site %0d is %0d, expected %0d", 2 * index + half, value,
                         fresh));
        end else if (either && value !== fresh && value !== stale) begin
          fail($sformatf("threshold of site %0d is %0d, neither the old %0d nor the fit %0d",
                         2 * index + half, value, stale, fresh));
        end
        if (fresh !== stale && value === fresh) took_new++;
        if (fresh !== stale && value === stale) kept_old++;
      end
    end
    if (either && (took_new == 0 || kept_old == 0)) begin
      fail($sformatf("aborted refit wrote %0d fits and kept %0d old thresholds", took_new,
                     kept_old));
    end
  endtask

  task automatic loss_check(input int snapshot);
    logic [31:0] rdata;
    int          checked;

    loss_expect[0] = '0;
    $readmemh(case_file($sformatf("loss%0d", snapshot)), loss_expect);
    require_length(case_file($sformatf("loss%0d", snapshot)), loss_expect[0], 512);
    checked = 0;
    for (int entry = 0; entry < 512; entry++) begin
      if (loss_expect[1 + entry][32]) begin
        apb_read(BASE_LOSS_LOG + 16'(4 * entry), rdata);
        checked++;
        if (rdata !== loss_expect[1 + entry][31:0]) begin
          fail($sformatf("loss log entry %0d is %08h, expected %08h", entry, rdata,
                         loss_expect[1 + entry][31:0]));
        end
      end
    end
    $display("loss log: %0d entries checked", checked);
  endtask

  // Isolation in each cycle of a histogram read. After the first 24 offsets,
  // the offsets run on until two reads in a row have ended before isolation,
  // as in the reset sweeps.
  task automatic iso_sweep(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    int          offset;
    int          ended;
    int          normal;
    int          refused;
    int          setups;
    real         iso_ns;
    real         phase;

    offset  = 0;
    phase   = 0.0;
    ended   = 0;
    normal  = 0;
    refused = 0;
    while (offset < 24
           || ((ended < 2 || normal == 0 || refused == 0) && offset < SWEEP_OFFSETS)) begin
      apb_write(address, value, 1'b0);
      setups = apb_setups;
      fork
        apb_transfer(1'b0, address, '0, rdata, error, completed);
        begin
          wait (apb_setups != setups);
          repeat (offset) @(posedge clk);
          #(SKEW);
          iso_ns = $realtime;
          pmu_cal_iso = 1'b1;
        end
      join
      if (completed && iso_ns >= apb_end - SKEW) ended++;
      else ended = 0;
      phase      = phase + PCLK_STEP - $floor(phase + PCLK_STEP);
      pclk_phase = phase;
      if (!completed || !(error ? rdata === 32'h0 : rdata === value)) begin
        fail($sformatf("isolation at offset %0d: read gave %08h with PSLVERR %0d", offset, rdata,
                       error));
      end
      if (offset == 0 && !error) begin
        fail("isolation before the request crossed did not give PSLVERR");
      end
      if (error) refused++;
      else normal++;
      repeat (10) @(posedge clk);
      pmu_pin(PIN_ISO, 1'b0);
      apb_poll(REG_STATUS, STATUS_CAL_ON, STATUS_CAL_ON | STATUS_CLEARING, 400);
      offset++;
    end
    if (ended < 2) begin
      fail($sformatf("isolation sweep did not pass the end of the read in %0d offsets", offset));
    end
    if (normal == 0 || refused == 0) begin
      fail($sformatf("isolation sweep did not span the access (%0d normal, %0d refused)", normal,
                     refused));
    end
    $display("isolation sweep: %0d offsets, %0d normal and %0d refused", offset, normal, refused);
  endtask

  // Status words taken in each core cycle of a threshold write, in frames
  // that break at their first beat. Word A waits in the output register with
  // m_move_tready low and word B waits behind it, so B is taken in the cycle
  // in which A's handshake completes, a set number of core cycles after the
  // write's setup phase. Word C follows the write. Exactly one of B and C
  // reports the write, and the sweep must see both. The offsets are taken in
  // several passes, since the write lands at a core cycle that depends on the
  // phase of the two clocks, and each step moves the APB clock to a new phase.
  task automatic take_sweep(input logic [15:0] address, input logic [31:0] value,
                            input int steps, input bit no_ref, input logic [15:0] first);
    int setups;
    int offset;
    int waited;
    int held;
    int passed;
    real phase;

    held   = 0;
    passed = 0;
    phase  = 0.0;
    burst_frame  = first;
    burst_no_ref = no_ref;
    burst_left   = 3 * steps;
    burst_index  = 0;
    for (int step = 0; step < steps; step++) begin
      offset     = step % TAKE_OFFSETS;
      phase      = phase + PCLK_STEP - $floor(phase + PCLK_STEP);
      pclk_phase = phase;

      // A held, B queued
      @(posedge clk);
      #(SKEW);
      m_move_tready = 1'b0;
      put_beat({8{16'(step)}}, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      put_beat({8{16'(step)}}, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      idle_cycle();
      repeat (TAKE_SETTLE) @(posedge clk);
      if (m_move_tvalid !== 1'b1 || m_move_tlast !== 1'b1) begin
        fail($sformatf("take sweep step %0d: no status word waits", step));
      end

      // Release A a set number of core cycles into the write
      setups = apb_setups;
      fork
        apb_write(address, value, 1'b0);
        begin
          wait (apb_setups != setups);
          repeat (offset) @(posedge clk);
          #(SKEW);
          m_move_tready = 1'b1;
        end
      join

      // C after the write
      put_beat({8{16'(step)}}, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      idle_cycle();
      waited = 0;
      while (burst_index < 3 * step + 3) begin
        @(posedge clk);
        waited++;
        if (waited > STREAM_WAIT_LIMIT) begin
          fail($sformatf("take sweep step %0d: status words never came", step));
          $finish;
        end
      end
      if (burst_changed[(3 * step) % 256] !== 1'b0) begin
        fail($sformatf("take sweep step %0d: word before the write reads THRESHOLDS_CHANGED %b",
                       step, burst_changed[(3 * step) % 256]));
      end
      case ({burst_changed[(3 * step + 1) % 256], burst_changed[(3 * step + 2) % 256]})
        2'b10:   held++;
        2'b01:   passed++;
        default: begin
          fail($sformatf("take sweep offset %0d: THRESHOLDS_CHANGED %b and %b after the write",
                         offset, burst_changed[(3 * step + 1) % 256],
                         burst_changed[(3 * step + 2) % 256]));
        end
      endcase
    end
    $display("take sweep: write reported by the word taken at the handshake %0d times, %s %0d",
             held, "by the next word", passed);
    if (held == 0 || passed == 0) begin
      fail($sformatf("take sweep did not span the write (%0d and %0d)", held, passed));
    end
  endtask

  // The partition reset falls a set number of core cycles after the first
  // pclk edge of a refit command. The core samples the request on the same
  // edges, so each offset cuts the refit in one known cycle. The wait lets
  // the last acknowledge fall, which would otherwise hold the request back.
  task automatic refit_cut(input int offset);
    int setups;

    while (apb_busy) @(posedge pclk);
    repeat (4) @(posedge pclk);
    setups = apb_setups;
    fork
      apb_write(REG_COMMAND, COMMAND_REFIT, 1'b0);
      begin
        wait (apb_setups != setups);
        @(posedge pclk);
        repeat (offset) @(posedge clk);
        #(SKEW);
        pmu_cal_rst_n = 1'b0;
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Partition reset release
  // ---------------------------------------------------------------------------

  // Every power control releases the partition reset three cycles after it
  // changes, and the clamps and holds are open by then. A frame offered a set
  // number of cycles after the pin therefore meets the end of the same clear
  // whichever pin it was, so the first sampled offset must match for all three.
  string release_names  [3] = '{"pmu_cal_ack", "pmu_cal_rst_n", "pmu_cal_iso"};
  int    release_sampled[3] = '{-1, -1, -1};
  int    release_missed [3] = '{-1, -1, -1};
  bit    release_open       = 1'b0;
  int    release_pin        = 0;
  int    release_cycles     = 0;

  task automatic release_outcome();
    logic [31:0] rdata;

    if (!release_open) return;
    release_open = 1'b0;
    apb_read(REG_HIST_FRAMES, rdata);
    if (rdata > 32'h1) begin
      fail($sformatf("HIST_FRAMES is %0d after one frame since the release", rdata));
    end else if (rdata[0]) begin
      if (release_sampled[release_pin] < 0 || release_cycles < release_sampled[release_pin]) begin
        release_sampled[release_pin] = release_cycles;
      end
    end else if (release_cycles > release_missed[release_pin]) begin
      release_missed[release_pin] = release_cycles;
    end
  endtask

  // The next frame's first beat follows the pin by exactly the given cycles,
  // so this must be the frame's last operation.
  task automatic cal_release(input int pin, input int cycles);
    release_outcome();
    pmu_pin(pin, 1'(pin == PIN_ISO));
    repeat (16) @(posedge clk);
    pmu_pin(pin, 1'(pin != PIN_ISO));
    repeat (cycles) @(posedge clk);
    release_open   = 1'b1;
    release_pin    = pin;
    release_cycles = cycles;
  endtask

  task automatic release_check();
    release_outcome();
    for (int pin = 0; pin < 3; pin++) begin
      if (release_sampled[pin] < 0 || release_missed[pin] < 0
          || release_missed[pin] > release_sampled[pin]) begin
        fail({$sformatf("releases by %s did not span the end of the clear ", release_names[pin]),
              $sformatf("(missed up to %0d, sampled from %0d)", release_missed[pin],
                        release_sampled[pin])});
      end
    end
    $display("first frame sampled %0d cycles after a release by pmu_cal_iso",
             release_sampled[PIN_ISO]);
    for (int pin = 0; pin < 3; pin++) begin
      if (release_sampled[pin] != release_sampled[PIN_ISO]) begin
        fail({$sformatf("first frame sampled %0d cycles after a release by %s, %0d by ",
                        release_sampled[pin], release_names[pin], release_sampled[PIN_ISO]),
              "pmu_cal_iso, so the partition reset does not follow each pin by three cycles"});
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Partition boundary, cycle by cycle
  // ---------------------------------------------------------------------------

  // Script operations and register fields of these steps
  localparam int          OP_RELEASE_READS = 8'h27;
  localparam int          OP_CLOSE_READS   = 8'h28;
  localparam int          OP_SITE_BINS     = 8'h29;
  localparam int          OP_ABORT_SEARCH  = 8'h2A;
  localparam int          OP_ABORT_TRIALS  = 8'h2B;
  localparam int          OP_CLEAR_SWEEP   = 8'h2C;
  localparam logic [31:0] STATUS_FULL      = 32'h20;
  localparam logic [31:0] COMMAND_CLEAR    = 32'h02;

  // A register read started on the APB clock edge after pclk_align samples
  // the core a set number of core cycles later, so moving a power control
  // one core cycle at a time from that edge puts the sample in each cycle
  // of the change.
  localparam int READ_OFFSETS = 12;

  // Moves the APB clock's next rising edge to the middle of a core cycle and
  // waits for it. The phase is computed from the core clock's own edges,
  // since they drift from the nominal period by the simulator's rounding.
  task automatic pclk_align();
    real edge_ns;
    real middle_ns;

    @(posedge clk);
    edge_ns = $realtime;
    @(posedge clk);
    middle_ns  = $realtime + ($realtime - edge_ns) / 2.0;
    pclk_phase = middle_ns / period_ns - $floor(middle_ns / period_ns);
    wait (pclk_phase < 0.0);
    @(posedge pclk);
  endtask

  // HIST_CLEARING and HIST_FULL read 0 whenever CAL_ON does (Millinery-ORC
  // Interface Specification, section 7)
  function automatic void partition_fields(input logic [31:0] status, input string when);
    if (status[0] !== 1'b1 && (status & (STATUS_CLEARING | STATUS_FULL)) !== 32'h0) begin
      fail($sformatf("STATUS read %s gave %08h: HIST_CLEARING or HIST_FULL set with CAL_ON 0",
                     when, status));
    end
  endfunction

  // Core cycle of a read's sample, counted from the core edge before the
  // aligned APB clock edge. A release by pmu_cal_iso after edge 0 raises
  // CAL_ON in cycle 3 (Millinery-ORC Specification, section 7.3).
  int read_lag = -1;

  function automatic string release_text(input int low);
    if (low == 0) return "a release";
    if (low == 1) return "pmu_cal_iso low for one cycle";
    return $sformatf("pmu_cal_iso low for %0d cycles", low);
  endfunction

  // STATUS and then HIST_FRAMES read around a release by pmu_cal_iso, or
  // around pmu_cal_iso low for `low` cycles only, with the other controls
  // on. The clamps open two cycles before the partition reset is released.
  // No frame is sampled after the partition reset, so HIST_FRAMES reads 0.
  task automatic release_reads(input int low);
    logic [31:0] rdata;
    logic [15:0] address;
    bit          error;
    bit          completed;
    int          offset;
    int          off_seen;
    int          on_seen;
    string       when;

    off_seen = 0;
    on_seen  = 0;
    for (int index = 0; index < 2 * READ_OFFSETS; index++) begin
      address = index < READ_OFFSETS ? REG_STATUS : REG_HIST_FRAMES;
      offset  = index % READ_OFFSETS;
      pmu_pin(PIN_ISO, 1'b1);
      repeat (6) @(posedge clk);
      pclk_align();
      fork
        apb_transfer(1'b0, address, '0, rdata, error, completed);
        begin
          repeat (offset) @(posedge clk);
          #(SKEW);
          pmu_cal_iso = 1'b0;
          if (low > 0) begin
            repeat (low) @(posedge clk);
            #(SKEW);
            pmu_cal_iso = 1'b1;
          end
        end
      join
      when = $sformatf("with %s at offset %0d", release_text(low), offset);
      if (!completed || error) begin
        fail($sformatf("read at %04h %s failed (PSLVERR %0d)", address, when, error));
      end else if (address == REG_STATUS) begin
        partition_fields(rdata, when);
        if (rdata[0]) begin
          on_seen++;
          if (low == 0) read_lag = offset + 3;
        end else begin
          off_seen++;
        end
      end else if (rdata !== 32'h0) begin
        fail($sformatf("HIST_FRAMES read %s gave %0d, with no frame sampled", when, rdata));
      end
    end
    if (low == 0 && (off_seen == 0 || on_seen == 0)) begin
      fail($sformatf("release reads did not span the release (CAL_ON 0 in %0d, 1 in %0d)",
                     off_seen, on_seen));
    end
    $display("release reads, %s: CAL_ON 0 in %0d and 1 in %0d STATUS reads", release_text(low),
             off_seen, on_seen);
    pmu_pin(PIN_ISO, 1'b0);
  endtask

  function automatic string close_text(input int pin, input int width);
    string level;

    if (pin == PIN_ISO) level = "high";
    else level = "low";
    if (width == 1) return $sformatf("%s %s for one cycle", release_names[pin], level);
    return $sformatf("%s %s for %0d cycles", release_names[pin], level, width);
  endfunction

  task automatic set_control(input int pin, input logic on);
    if (pin == PIN_ISO) pmu_cal_iso = ~on;
    else if (pin == PIN_ACK) pmu_cal_ack = on;
    else pmu_cal_rst_n = on;
  endtask

  // STATUS read in each of cycles 0 to 3 after a close of one or two cycles,
  // pmu_cal_iso high or pmu_cal_ack low, that aborts a refit. The partition
  // is reset before it is ready again, and its release starts a clear of 512
  // cycles, so a read this soon that shows CAL_ON after the abort shows
  // HIST_CLEARING too. Each close waits for the clear after the previous
  // release to end, because that clear would hide a partition not reset.
  localparam int CLOSE_CYCLES = 4;

  task automatic close_reads(input int pin, input int width);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    int          offset;
    int          early;
    int          closed;
    string       when;

    if (read_lag < CLOSE_CYCLES) begin
      fail("close reads: no read lag from the release reads");
    end
    early  = 0;
    closed = 0;
    for (int cycle_index = 0; cycle_index < CLOSE_CYCLES; cycle_index++) begin
      apb_poll(REG_STATUS, STATUS_CAL_ON, STATUS_CAL_ON | STATUS_CLEARING, 100);
      apb_write(REG_COMMAND, COMMAND_REFIT, 1'b0);
      offset = read_lag - cycle_index;
      pclk_align();
      fork
        apb_transfer(1'b0, REG_STATUS, '0, rdata, error, completed);
        begin
          repeat (offset) @(posedge clk);
          #(SKEW);
          set_control(pin, 1'b0);
          repeat (width) @(posedge clk);
          #(SKEW);
          set_control(pin, 1'b1);
        end
      join
      when = $sformatf("in cycle %0d after %s", cycle_index, close_text(pin, width));
      if (!completed || error) begin
        fail($sformatf("STATUS read %s failed (PSLVERR %0d)", when, error));
      end else begin
        partition_fields(rdata, when);
        if (rdata[3] && rdata[0] && !rdata[4]) begin
          fail($sformatf("STATUS read %s gave %08h: CAL_ON after the abort, %s", when, rdata,
                         "with no clear from a partition reset"));
        end
        if (!rdata[3]) early++;
        else if (!rdata[0]) closed++;
      end
    end
    if (early == 0 || closed == 0) begin
      fail($sformatf("close reads did not span the abort (%0d before it, %0d after)", early,
                     closed));
    end
    $display("close reads, %s: %0d before the abort, %0d after it", close_text(pin, width),
             early, closed);
  endtask

  // Sites that receive bins over APB after the clear that follows a release,
  // the threshold that the fit of those bins gives, and the table words that
  // held the sites before
  int          bins_first = 0;
  int          bins_count = 0;
  logic [31:0] bins_low   = '0;
  logic [31:0] bins_high  = '0;
  logic [15:0] bins_fit   = '0;
  logic [31:0] bins_kept  [16];

  function automatic logic [15:0] site_hist(input int site, input int word);
    return hist_address((site % 4) * 512 + 2 * (8 * (site / 32) + (site % 32) / 4) + word, 0);
  endfunction

  task automatic site_bins(input int first, input int count, input logic [31:0] low,
                           input logic [31:0] high, input logic [15:0] fit);
    bins_first = first;
    bins_count = count;
    bins_low   = low;
    bins_high  = high;
    bins_fit   = fit;
    for (int word = first / 2; word <= (first + count - 1) / 2; word++) begin
      apb_read(BASE_THRESHOLDS + 16'(4 * word), bins_kept[word - first / 2]);
    end
  endtask

  task automatic bins_restore();
    for (int word = bins_first / 2; word <= (bins_first + bins_count - 1) / 2; word++) begin
      apb_write(BASE_THRESHOLDS + 16'(4 * word), bins_kept[word - bins_first / 2], 1'b0);
    end
  endtask

  task automatic bins_write();
    for (int site = bins_first; site < bins_first + bins_count; site++) begin
      apb_write(site_hist(site, 0), bins_low, 1'b0);
      apb_write(site_hist(site, 1), bins_high, 1'b0);
    end
  endtask

  // Each site holds its old threshold or the fit of all 16 of its bins
  task automatic bins_outcome(input string trial, output int fitted);
    logic [31:0] rdata;
    logic [15:0] value;
    logic [15:0] kept;

    fitted = 0;
    for (int site = bins_first; site < bins_first + bins_count; site++) begin
      if (site == bins_first || site % 2 == 0) begin
        apb_read(BASE_THRESHOLDS + 16'(4 * (site / 2)), rdata);
      end
      value = rdata[16 * (site % 2) +: 16];
      kept  = bins_kept[site / 2 - bins_first / 2][16 * (site % 2) +: 16];
      if (value === bins_fit) begin
        fitted++;
      end else if (value !== kept) begin
        fail($sformatf("%s: threshold of site %0d is %0d, neither its old %0d nor the fit %0d %s",
                       trial, site, value, kept, bins_fit, "of its bins"));
      end
    end
  endtask

  // Each trial isolates the partition and releases it, starts a refit that
  // waits for the clear after the release, and writes the bins after that
  // clear, before the refit reaches their sites. The refit's reads and
  // write-backs then follow the release by a fixed number of core cycles,
  // whatever the APB clock's phase.
  localparam int ISOLATED_CYCLES = 6;

  // A refit cut by a close of one or two cycles at `offset` core cycles
  // after the release. Status word X waits in the output register with
  // m_move_tready low, and A and B wait behind it. m_move_tready rises after
  // edge 2 of the close, so A is taken in cycle 2, the first cycle with
  // REFIT_BUSY 0 (Millinery-ORC Specification, section 7.3), and B in
  // cycle 3. The refit's last store comes no later than A's take
  // (Millinery-ORC Interface Specification, section 3.1), so B and a later
  // word C read THRESHOLDS_CHANGED 0.
  int abort_edge = 0;

  task automatic abort_trial(input int pin, input int width, input int offset, output bit stored);
    int    first;
    int    fitted;
    int    waited;
    bit    ready;
    string trial;

    trial = $sformatf("abort by %s at offset %0d", close_text(pin, width), offset);
    bins_restore();
    first = burst_index;
    burst_left += 4;
    ready = 1'b0;
    pmu_pin(PIN_ISO, 1'b1);
    repeat (ISOLATED_CYCLES) @(posedge clk);
    pmu_pin(PIN_ISO, 1'b0);
    fork
      begin
        apb_write(REG_COMMAND, COMMAND_REFIT, 1'b0);
        bins_write();
        @(posedge clk);
        #(SKEW);
        m_move_tready = 1'b0;
        for (int frame = 0; frame < 3; frame++) begin
          put_beat({8{16'(frame)}}, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
        end
        idle_cycle();
        repeat (TAKE_SETTLE) @(posedge clk);
        ready = 1'b1;
      end
      begin
        repeat (offset) @(posedge clk);
        if (!ready) fail($sformatf("%s: the words were not in place before the close", trial));
        #(SKEW);
        set_control(pin, 1'b0);
        for (int edge_index = 1; edge_index <= 2; edge_index++) begin
          @(posedge clk);
          #(SKEW);
          if (edge_index == width) set_control(pin, 1'b1);
          if (edge_index == 2) m_move_tready = 1'b1;
        end
      end
    join

    // C, once the partition has been reset
    repeat (TAKE_SETTLE) @(posedge clk);
    put_beat({8{16'h3}}, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    idle_cycle();
    waited = 0;
    while (burst_left > 0) begin
      @(posedge clk);
      waited++;
      if (waited > STREAM_WAIT_LIMIT) begin
        fail($sformatf("%s: status words never came", trial));
        $finish;
      end
    end
    if (burst_changed[(first + 2) % 256] !== 1'b0) begin
      fail($sformatf("%s: the status word taken in cycle 3 reads THRESHOLDS_CHANGED 1, %s", trial,
                     "so the table was written after REFIT_BUSY fell"));
    end
    if (burst_changed[(first + 3) % 256] !== 1'b0) begin
      fail($sformatf("%s: a status word taken after cycle 3 reads THRESHOLDS_CHANGED 1, %s", trial,
                     "so the table was written after REFIT_BUSY fell"));
    end
    bins_outcome(trial, fitted);
    stored = fitted > 0;
  endtask

  // Offsets from `first` on, halving a span of 2 to the power `steps`, until
  // the first offset is found at which the first write-back of the bins is
  // stored in spite of a close of pmu_cal_iso for one cycle
  task automatic abort_search(input int first, input int steps);
    int low;
    int high;
    int middle;
    bit stored;

    low  = first;
    high = first + (1 << steps);
    abort_trial(PIN_ISO, 1, low, stored);
    if (stored) fail($sformatf("abort search: a write-back was stored before offset %0d", low));
    abort_trial(PIN_ISO, 1, high, stored);
    if (!stored) fail($sformatf("abort search: no write-back was stored by offset %0d", high));
    for (int step = 0; step < steps; step++) begin
      middle = (low + high) / 2;
      abort_trial(PIN_ISO, 1, middle, stored);
      if (stored) high = middle;
      else low = middle;
    end
    abort_edge = high;
    $display("abort search: the first write-back is stored from a close at offset %0d on", high);
  endtask

  task automatic abort_trials(input int pin, input int width, input int early, input int count);
    bit stored;

    for (int offset = abort_edge - early; offset < abort_edge - early + count; offset++) begin
      abort_trial(pin, width, offset, stored);
    end
  endtask

  // HIST_CLEAR is sent on the APB clock edge `lead` core cycles after the
  // aligned edge, while the release, and with it the refit's reads, moves
  // one core cycle later with each step of `shift`. A site read on both
  // sides of the clear would be written back after the clear has ended.
  localparam int CLEAR_SETTLE = 680;

  task automatic clear_trial(input int lead, input int shift, output int fitted);
    real clear_ns;

    bins_restore();
    pclk_align();
    clear_ns = $realtime + PCLK_PERIOD * $ceil(real'(lead) * period_ns / PCLK_PERIOD);
    pmu_pin(PIN_ISO, 1'b1);
    repeat (ISOLATED_CYCLES + shift) @(posedge clk);
    pmu_pin(PIN_ISO, 1'b0);
    apb_write(REG_COMMAND, COMMAND_REFIT, 1'b0);
    bins_write();
    if ($realtime > clear_ns - 1.5 * PCLK_PERIOD) begin
      fail($sformatf("clear at shift %0d: the bins were written too late", shift));
    end else begin
      #(clear_ns - 1.5 * PCLK_PERIOD - $realtime);
    end
    apb_write(REG_COMMAND, COMMAND_CLEAR, 1'b0);
    repeat (CLEAR_SETTLE) @(posedge clk);
    bins_outcome($sformatf("clear during a refit at shift %0d", shift), fitted);
  endtask

  // Shifts 0 and span - 1 must leave more sites fitted and fewer, and the
  // shifts between them are halved until a site's reads are met by the clear
  task automatic clear_sweep(input int lead, input int span);
    int low;
    int high;
    int middle;
    int most;
    int least;
    int fitted;

    clear_trial(lead, 0, most);
    clear_trial(lead, span - 1, least);
    if (most <= least) begin
      fail($sformatf("clear sweep did not span a site's reads (%0d and %0d sites fitted)", most,
                     least));
    end else begin
      low  = 0;
      high = span - 1;
      while (high - low > 1) begin
        middle = (low + high) / 2;
        clear_trial(lead, middle, fitted);
        if (fitted == most) low = middle;
        else high = middle;
      end
      $display("clear sweep: %0d sites fitted at shift %0d and fewer at shift %0d", most, low,
               high);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Move stream back-pressure
  // ---------------------------------------------------------------------------

  bit stall_on = 1'b0;

  initial begin
    logic [31:0] lfsr;
    int          length;

    lfsr = 32'hACE1_2468;
    forever begin
      @(posedge clk);
      if (stall_on) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        length = 200 + int'(lfsr[10:0]) % 1300;
        #(SKEW);
        m_move_tready = 1'b0;
        repeat (length) @(posedge clk);
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        length = 5 + int'(lfsr[6:0]) % 96;
        #(SKEW);
        m_move_tready = 1'b1;
        repeat (length) @(posedge clk);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------

  task automatic report_latency(input string label);
    if (latency_measured != latency_expected || latency_measured == 0) begin
      fail($sformatf("move latency measured on %0d of %0d frames", latency_measured,
                     latency_expected));
    end
    $display("%s %0d", label, latency_worst);
    if (latency_worst > MOVE_LATENCY_MAX) begin
      fail($sformatf("move latency %0d cycles is over %0d", latency_worst, MOVE_LATENCY_MAX));
    end
  endtask

  task automatic report_rate(input string label);
    int frame_cycles;

    if (rate_frames < 2) begin
      fail("fewer than two frames timed for throughput");
      frame_cycles = 0;
    end else begin
      frame_cycles = int'((rate_last - rate_first + (rate_frames - 1) / 2) / (rate_frames - 1));
    end
    $display("%s %0d", label, frame_cycles);
    if (frame_cycles > FRAME_CYCLES_MAX) begin
      fail($sformatf("frame_cycles %0d is over %0d", frame_cycles, FRAME_CYCLES_MAX));
    end
  endtask

  // The refit starts in a core cycle between the setup phase of its command
  // and the acknowledge, and REFIT_CYCLES later it writes its last threshold.
  // The window from the acknowledge to the setup phase plus REFIT_CYCLES thus
  // lies inside the refit, and it must lie inside the back-to-back frames too.
  task automatic report_figures();
    logic [31:0] refit_cycles;
    logic [31:0] lanes;
    real         window_start;
    real         window_end;

    report_rate("FIGURE frame_cycles");
    report_latency("FIGURE move_latency_cycles");
    apb_read(REG_REFIT_CYCLES, refit_cycles);
    apb_read(REG_CAPABILITY, lanes);
    window_start = $ceil(refit_acked_ns);
    window_end   = $floor(refit_setup_ns + real'(refit_cycles[19:0]) * period_ns);
    if (refit_setup_ns < 0.0 || refit_acked_ns < 0.0 || refit_cycles[19:0] == 0) begin
      fail("no refit was started and completed for the sustained window");
    end else if (window_start < rate_start_ns || window_end > rate_end_ns
                 || window_end <= window_start) begin
      fail($sformatf("refit from %0.0f to %0.0f ns, frames from %0.0f to %0.0f ns", window_start,
                     window_end, rate_start_ns, rate_end_ns));
    end
    $display("FIGURE frames_start_ns %0d", longint'(window_start));
    $display("FIGURE frames_end_ns %0d", longint'(window_end));
    $display("FIGURE refit_cycles %0d", refit_cycles[19:0]);
    $display("FIGURE fit_lanes %0d", lanes[2:0]);
  endtask

  // The partition-off run marks its frames alone, from the first beat to the last
  task automatic report_iso_figures();
    report_rate("frame period in cycles, partition off:");
    report_latency("move latency in cycles, partition off:");
    $display("FIGURE iso_start_ns %0d", longint'($ceil(rate_start_ns)));
    $display("FIGURE iso_end_ns %0d", longint'($floor(rate_end_ns)));
  endtask

  task automatic starve_check(input int reached);
    $display("longest stretch of s_pix_tready low with no move waiting: %0d cycles (limit %0d)",
             starve_longest, READY_LOW_MAX);
    if (starve_longest < reached) begin
      fail($sformatf("s_pix_tready low with no move waiting for %0d cycles, expected %0d",
                     starve_longest, reached));
    end
    starve_longest = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Script
  // ---------------------------------------------------------------------------

  task automatic run_op(input int op);
    logic [7:0]  code;
    bit          expect_error;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] argument;

    code         = op_word(op, 0)[27:20];
    expect_error = op_word(op, 0)[28];
    a            = op_word(op, 1);
    b            = op_word(op, 2);
    c            = op_word(op, 3);
    argument     = op_word(op, 4);
    case (int'(code))
      OP_WRITE:          apb_write(a[15:0], b, expect_error);
      OP_READ:           apb_check(a[15:0], b, c, expect_error);
      OP_POLL:           apb_poll(a[15:0], b, c, int'(argument));
      OP_IDLE:           repeat (int'(argument)) @(posedge clk);
      OP_LOAD:           load_table(int'(a), b);
      OP_HIST_CHECK:     hist_check(int'(a), int'(argument));
      OP_THR_CHECK:      thr_check(int'(a), int'(b), c[0]);
      OP_LOSS_CHECK:     loss_check(int'(a));
      OP_PMU_AUTO:       pmu_auto = a[0];
      OP_PMU_PIN:        pmu_pin(int'(a), b[0]);
      OP_PMU_UP:         pmu_power_up();
      OP_PMU_DOWN:       pmu_power_down();
      OP_REQ_CHECK: begin
        repeat (4) @(posedge clk);
        if (pmu_cal_req !== b[0]) begin
          fail($sformatf("pmu_cal_req is %b, expected %b", pmu_cal_req, b[0]));
        end
      end
      OP_RESET:          pulse_reset(int'(a), real'(b), c);
      OP_TEST_RESET:     test_mode_apb_reset();
      OP_APB_SWEEP:      apb_reset_sweep(int'(a), b[15:0], c, argument);
      OP_ISO_SWEEP:      iso_sweep(a[15:0], b);
      OP_REFIT_CUT:      refit_cut(int'(a));
      OP_CAL_RELEASE:    cal_release(int'(a), int'(b));
      OP_RELEASE_CHECK:  release_check();
      OP_RELEASE_READS:  release_reads(int'(a));
      OP_CLOSE_READS:    close_reads(int'(a), int'(b));
      OP_SITE_BINS:      site_bins(int'(a[15:0]), int'(a[31:16]), b, c, argument[15:0]);
      OP_ABORT_SEARCH: begin
        burst_frame  = c[15:0];
        burst_no_ref = c[16];
        abort_search(int'(a), int'(b));
      end
      OP_ABORT_TRIALS: begin
        burst_frame  = c[15:0];
        burst_no_ref = c[16];
        abort_trials(int'(a[7:0]), int'(a[15:8]), int'(b), int'(argument));
      end
      OP_CLEAR_SWEEP:    clear_sweep(int'(a), int'(b));
      OP_STALL: begin
        stall_on = a[0];
        if (!a[0]) begin
          @(posedge clk);
          #(SKEW);
          m_move_tready = 1'b1;
        end
      end
      OP_PIX_STALL_SEEN: begin
        if (pix_stall_cycles == 0) fail("the move queue never filled");
        $display("pixel stream stalled for %0d cycles", pix_stall_cycles);
      end
      OP_FIGURES:        report_figures();
      OP_LATENCY_CHECK:  report_latency("FIGURE move_latency_cycles");
      OP_ISO_FIGURES:    report_iso_figures();
      OP_STARVE_CHECK:   starve_check(int'(a));
      OP_MOVE_READY: begin
        @(posedge clk);
        #(SKEW);
        m_move_tready = a[0];
      end
      OP_BURST:          send_burst(int'(a), b[15:0], c[0]);
      OP_TAKE_SWEEP:     take_sweep(a[15:0], b, int'(c[15:0]), c[16], argument[15:0]);
      OP_REFIT_SETTLED:  refit_settled_check(a[0]);
      default:           fail($sformatf("unknown script operation %02h", code));
    endcase
  endtask

  int during_active = 0;

  task automatic run_during(input int frame);
    for (int op = frame_first_op[frame]; op < frame_first_op[frame + 1]; op++) begin
      if (op_during(op)) begin
        while (frame_sending == frame && frame_beats < int'(op_word(op, 5))) @(posedge clk);
        run_op(op);
      end
    end
    during_active--;
  endtask

  task automatic play();
    bit has_before;
    bit has_during;

    for (int frame = 0; frame <= frame_count; frame++) begin
      has_before = 1'b0;
      has_during = 1'b0;
      for (int op = frame_first_op[frame]; op < frame_first_op[frame + 1]; op++) begin
        if (op_during(op)) has_during = 1'b1;
        else has_before = 1'b1;
      end
      if (has_before || frame == frame_count
          || (frame < frame_count && frame_word(frame, 7)[FLAG_WAIT])) begin
        while (during_active != 0) @(posedge clk);
        wait_stream(frame);
      end
      for (int op = frame_first_op[frame]; op < frame_first_op[frame + 1]; op++) begin
        if (!op_during(op)) run_op(op);
      end
      if (frame == frame_count) break;
      if (has_during) begin
        during_active++;
        frame_sending = frame;
        frame_beats   = 0;
        fork
          run_during(frame);
        join_none
      end
      send_frame(frame);
    end
    while (during_active != 0) @(posedge clk);
    wait_stream(frame_count);
    repeat (200) @(posedge clk);
    if (stream_head != stream_count) begin
      fail($sformatf("%0d of %0d expected words arrived", stream_head, stream_count));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    load_cases();
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        $display("BENCH FAIL: watchdog expired after %0d us", watchdog_us);
        $finish;
      end
    join_none

    // All resets together from whatever state the design starts in
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(real'(reset_length));
    core_live = 1'b1;
    apb_live  = 1'b1;
    presetn = 1'b1;
    rst_n   = 1'b1;
    repeat (8) @(posedge clk);

    play();
    if (test_name == "resets") begin
      start_weight_sweep();
    end

    $display("THRESHOLDS_CHANGED checked in %0d status words and free in %0d", changed_checked,
             changed_free);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
