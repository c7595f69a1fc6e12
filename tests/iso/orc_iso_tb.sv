// -----------------------------------------------------------------------------
// orc_iso_tb.sv
// Four-state isolation test of the orc_top netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// REVISION that the ID read must return, 16 (0x10) for the current base
`ifndef ISO_REVISION
`define ISO_REVISION 16
`endif

module orc_iso_tb;

  // ---------------------------------------------------------------------------
  // Timing and register map
  // ---------------------------------------------------------------------------

  localparam realtime CORE_HALF        = 4.3475ns;
  localparam realtime APB_HALF         = 10ns;
  localparam realtime SHIFT_HALF       = 20ns;
  localparam realtime SKEW             = 1ns;
  localparam realtime RESET_LENGTH     = 200ns;
  localparam realtime SETTLE           = 100ns;
  localparam realtime WATCHDOG         = 2ms;

  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_CONTROL  = 16'h0010;
  localparam logic [15:0] REG_HIST_CFG = 16'h0018;
  localparam logic [15:0] REG_COMMAND  = 16'h001C;
  localparam logic [15:0] REG_STATUS   = 16'h0020;
  localparam logic [15:0] REG_FRAMES   = 16'h0040;
  localparam logic [15:0] HISTOGRAMS   = 16'h8000;
  localparam logic [31:0] ID_VALUE     = {24'h4F_5243, 8'(`ISO_REVISION)};
  localparam logic [31:0] CAL_REQ      = 32'h0000_0200;
  localparam logic [31:0] HIST_EN      = 32'h0000_0100;
  localparam logic [31:0] REFIT_START  = 32'h0000_0001;

  localparam int APB_WAIT_LIMIT        = 200;
  localparam int BEAT_WAIT_LIMIT       = 4096;
  localparam int CAL_ON_POLLS          = 20;
  localparam int ALWAYS_ON_CHAINS      = 12;
  localparam int SHIFT_BLOCK           = 256;
  localparam int SHIFT_MARGIN          = 64;
  localparam int HELD_BITS             = 121;
  localparam int RESTART_CYCLES        = 4;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         clk             = 1'b0;
  logic         pclk            = 1'b0;
  logic         rst_n           = 1'b0;
  logic         presetn         = 1'b0;
  logic [127:0] s_pix_tdata     = '0;
  logic         s_pix_tvalid    = 1'b0;
  logic         s_pix_tuser     = 1'b0;
  logic         s_pix_tlast     = 1'b0;
  logic         s_pix_tready;
  logic [63:0]  m_move_tdata;
  logic         m_move_tvalid;
  logic         m_move_tlast;
  logic         m_move_tready   = 1'b1;
  logic [15:0]  paddr           = '0;
  logic         psel            = 1'b0;
  logic         penable         = 1'b0;
  logic         pwrite          = 1'b0;
  logic [31:0]  pwdata          = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         pmu_cal_iso     = 1'b1;
  logic         pmu_cal_rst_n   = 1'b0;
  logic         pmu_cal_ack     = 1'b0;
  logic         pmu_cal_req;
  logic         test_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic [15:0]  scan_in         = '0;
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

  // Clamp outputs and their partition sources, found in the netlist
  orc_iso_probes probes ();

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Stopping both clocks low and starting them together aligns their edges
  // for shift, where both run at the shift period.
  bit shift_clocks   = 1'b0;
  bit clocks_stopped = 1'b0;

  initial begin
    forever begin
      if (clocks_stopped) begin
        clk = 1'b0;
        wait (!clocks_stopped);
      end
      #(shift_clocks ? SHIFT_HALF : CORE_HALF);
      if (!clocks_stopped) clk = ~clk;
    end
  end

  initial begin
    forever begin
      if (clocks_stopped) begin
        pclk = 1'b0;
        wait (!clocks_stopped);
      end
      #(shift_clocks ? SHIFT_HALF : APB_HALF);
      if (!clocks_stopped) pclk = ~pclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int errors         = 0;
  int samples        = 0;
  int down_samples   = 0;
  int open_samples   = 0;
  int unknown_inputs = 0;
  int status_words   = 0;
  int shift_state    = 0;
  int clamp_errors   = 0;
  int rail_checks    = 0;
  int rail_errors    = 0;
  int rail_fails     = 0;
  int leave_state    = 0;
  int leave_errors   [4];
  int leave_fails    = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $error("ISO FAIL at %0t: %s", $realtime, text);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clamp enable as specified
  // ---------------------------------------------------------------------------

  // In function mode the enable takes the power controls through registers,
  // in test mode pmu_cal_iso alone
  logic on_flag     = 1'b0;
  logic iso_open    = 1'b0;
  logic rst_request = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      on_flag     <= 1'b0;
      iso_open    <= 1'b0;
      rst_request <= 1'b0;
    end else begin
      on_flag     <= pmu_cal_ack & ~pmu_cal_iso;
      iso_open    <= ~pmu_cal_iso;
      rst_request <= pmu_cal_rst_n;
    end
  end

  function automatic logic clamps_open();
    if (test_mode) begin
      return ~pmu_cal_iso;
    end
    return iso_open & on_flag & rst_request;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks in every cycle
  // ---------------------------------------------------------------------------

  bit checking = 1'b0;

  task automatic check_outputs();
    if ($isunknown(s_pix_tready))  fail("s_pix_tready unknown");
    if ($isunknown(m_move_tvalid)) fail("m_move_tvalid unknown");
    if ($isunknown(m_move_tlast))  fail("m_move_tlast unknown");
    if ($isunknown(m_move_tdata))  fail($sformatf("m_move_tdata unknown: %h", m_move_tdata));
    if ($isunknown(prdata))        fail($sformatf("prdata unknown: %h", prdata));
    if ($isunknown(pready))        fail("pready unknown");
    if ($isunknown(pslverr))       fail("pslverr unknown");
    if ($isunknown(pmu_cal_req))   fail("pmu_cal_req unknown");
  endtask

  task automatic check_cycle();
    logic open;

    samples++;
    open = clamps_open();
    if (open) open_samples++;
    if ($isunknown(probes.probe_source)) unknown_inputs++;

    // Clamp outputs
    for (int i = 0; i < probes.count; i++) begin
      if ($isunknown(probes.probe_value[i])) begin
        fail($sformatf("unknown at %s", probes.probe_name[i]));
      end else if (!open && probes.probe_value[i] !== 1'b0) begin
        fail($sformatf("clamp open while isolated: %s", probes.probe_name[i]));
      end else if (open && dut.u_cal.rail_up && probes.probe_value[i] !== probes.probe_source[i]) begin
        fail($sformatf("clamp does not pass %b: %s", probes.probe_source[i], probes.probe_name[i]));
      end
    end

    // Always-on outputs outside shift, where they carry chain contents. The
    // chain outputs are judged by the shift part, because their last flops
    // may have no reset.
    if (!scan_en) begin
      check_outputs();
    end
    if ($isunknown(scan_out[15:12])) fail($sformatf("scan_out[15:12] unknown: %b", scan_out[15:12]));

    // Partition inputs and clock with the rail down
    if (!dut.u_cal.rail_up) begin
      down_samples++;
      if (dut.u_cal.inputs_seen !== '0) begin
        fail($sformatf("partition input not held low with the rail down: %h", dut.u_cal.inputs_seen));
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_cycle();
    end
  end

  always @(posedge clk) begin
    if (checking && !scan_en && m_move_tvalid === 1'b1 && m_move_tready && m_move_tlast === 1'b1) begin
      status_words++;
    end
    if (checking && dut.u_cal.edges_while_down != 0) begin
      fail($sformatf("partition clock ran %0d times with the rail down", dut.u_cal.edges_while_down));
      dut.u_cal.edges_while_down = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waited;

    @(posedge pclk);
    #(SKEW);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = wdata;
    @(posedge pclk);
    #(SKEW);
    penable = 1'b1;
    waited  = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer at %04h never completed", address));
        rdata = 'x;
        error = 1'bx;
        break;
      end
    end
    #(SKEW);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_expect(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [31:0] expected, input logic [31:0] mask,
                            input logic expect_error);
    logic [31:0] rdata;
    logic        error;

    apb_transfer(write, address, wdata, rdata, error);
    if (error !== expect_error) begin
      fail($sformatf("APB at %04h gave PSLVERR %b, expected %b", address, error, expect_error));
    end else if ((rdata & mask) !== (expected & mask)) begin
      fail($sformatf("APB at %04h read %h, expected %h under %h", address, rdata, expected, mask));
    end
  endtask

  task automatic apb_poll_cal_on(input logic expected);
    logic [31:0] rdata;
    logic        error;

    for (int i = 0; i < CAL_ON_POLLS; i++) begin
      apb_transfer(1'b0, REG_STATUS, '0, rdata, error);
      if (error === 1'b0 && rdata[0] === expected) return;
    end
    fail($sformatf("STATUS.CAL_ON never read %b", expected));
  endtask

  // Register traffic that reaches the clamps and the holds
  task automatic apb_isolated();
    apb_expect(1'b0, REG_ID,       '0,                      ID_VALUE, '1,   1'b0);
    apb_expect(1'b1, REG_HIST_CFG, 32'h0008_A5C3,           '0,       '0,   1'b0);
    apb_expect(1'b1, REG_CONTROL,  CAL_REQ | HIST_EN,       '0,       '0,   1'b0);
    apb_expect(1'b0, REG_STATUS,   '0,                      '0,       32'h31, 1'b0);
    apb_expect(1'b0, REG_FRAMES,   '0,                      '0,       '1,   1'b0);
    apb_expect(1'b0, HISTOGRAMS,   '0,                      '0,       '1,   1'b1);
    apb_expect(1'b1, HISTOGRAMS,   32'hFFFF_FFFF,           '0,       '0,   1'b1);
    apb_expect(1'b1, REG_COMMAND,  REFIT_START,             '0,       '0,   1'b1);
  endtask

  task automatic apb_running();
    logic [31:0] rdata;
    logic        error;

    apb_expect(1'b0, REG_ID, '0, ID_VALUE, '1, 1'b0);
    apb_transfer(1'b0, REG_FRAMES, '0, rdata, error);
    if (error !== 1'b0 || $isunknown(rdata)) begin
      fail($sformatf("HIST_FRAMES read %h with PSLVERR %b while the partition runs", rdata, error));
    end
    apb_expect(1'b1, REG_HIST_CFG, 32'h0004_1234, '0, '0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Pixel stream
  // ---------------------------------------------------------------------------

  task automatic send_beats(input int beats);
    int waited;

    for (int beat = 0; beat < beats; beat++) begin
      #(SKEW);
      s_pix_tvalid = 1'b1;
      s_pix_tuser  = (beat == 0);
      s_pix_tlast  = (beat % 16 == 15);
      s_pix_tdata  = {8{beat[15:0]}};
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > BEAT_WAIT_LIMIT) begin
          fail("s_pix_tready stayed low");
          return;
        end
      end while (s_pix_tready !== 1'b1);
    end
    #(SKEW);
    s_pix_tvalid = 1'b0;
    s_pix_tuser  = 1'b0;
    s_pix_tlast  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Power controller
  // ---------------------------------------------------------------------------

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(SKEW);
  endtask

  task automatic power_up();
    dut.u_cal.rail_up = 1'b1;
    cycles(8);
    pmu_cal_ack = 1'b1;
    cycles(4);
    pmu_cal_rst_n = 1'b1;
    cycles(4);
    pmu_cal_iso = 1'b0;
    cycles(4);
  endtask

  // The partition reset, every hold and the partition clock must be off
  // before the rail falls
  task automatic check_rail_ready(input int rail_cycles);
    int open_holds = 0;
    int start      = errors;

    rail_checks++;
    for (int i = 0; i < probes.hold_count; i++) begin
      if (probes.hold_enable[i] !== 1'b0) begin
        open_holds++;
        fail($sformatf("hold enable %b before the rail falls: %s", probes.hold_enable[i], probes.hold_name[i]));
      end
    end
    if (dut.u_cal.inputs_seen[HELD_BITS-1:0] !== '0) begin
      open_holds++;
      fail($sformatf("held partition inputs not low before the rail falls: %h",
                     dut.u_cal.inputs_seen[HELD_BITS-1:0]));
    end
    if (dut.u_cal.rst_n !== 1'b0) begin
      rail_errors++;
      fail($sformatf("partition reset %b half a cycle before the rail falls, %0d cycles after pmu_cal_iso rose",
                     dut.u_cal.rst_n, rail_cycles));
    end
    if ((probes.gate_enable | probes.gate_test_enable) !== 1'b0) begin
      rail_errors++;
      fail("partition clock gate still enabled before the rail falls");
    end
    if (open_holds != 0) rail_errors++;
    rail_fails += errors - start;
  endtask

  // Power-down in the controller's order, with the rail falling rail_cycles
  // after pmu_cal_iso rises. The controller switches the rail from a flop on
  // clk, so a reset or hold that changed at that edge would race the rail.
  // They are therefore read half a cycle before it.
  task automatic power_down(input int spacing, input int rail_cycles);
    pmu_cal_iso = 1'b1;
    for (int cycle = 1; cycle <= rail_cycles; cycle++) begin
      if (cycle == rail_cycles) begin
        @(negedge clk);
        check_rail_ready(rail_cycles);
      end
      cycles(1);
      if (cycle == spacing)     pmu_cal_rst_n = 1'b0;
      if (cycle == 2 * spacing) pmu_cal_ack   = 1'b0;
    end
    dut.u_cal.rail_up = 1'b0;
    cycles(4);
  endtask

  // ---------------------------------------------------------------------------
  // Always-on chains with the rail down
  // ---------------------------------------------------------------------------

  logic [ALWAYS_ON_CHAINS-1:0] shifted_in  [$];
  logic [ALWAYS_ON_CHAINS-1:0] shifted_out [$];
  int                          longest_chain = 0;

  // Length of a chain: the delay at which every later output matches what
  // went in, with no unknown bit
  function automatic int chain_length(input int chain);
    int total = shifted_out.size();

    for (int delay = 1; delay + SHIFT_MARGIN <= total; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < total; t++) begin
        if (shifted_out[t][chain] !== shifted_in[t - delay][chain]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) return delay;
    end
    return 0;
  endfunction

  task automatic shift_chains();
    int lengths [ALWAYS_ON_CHAINS];
    int unknown_before;
    bit resolved;

    // Test mode with the rail down, as for IDDQ
    test_mode = 1'b1;
    cycles(4);
    clocks_stopped = 1'b1;
    #(4 * SHIFT_HALF);
    shift_clocks   = 1'b1;
    scan_en        = 1'b1;
    #(SKEW);
    clocks_stopped = 1'b0;

    resolved = 1'b0;
    while (!resolved && shifted_out.size() < probes.shift_limit + SHIFT_BLOCK) begin
      repeat (SHIFT_BLOCK) begin
        @(negedge clk);
        shifted_out.push_back(scan_out[ALWAYS_ON_CHAINS-1:0]);
        scan_in[ALWAYS_ON_CHAINS-1:0] = $urandom();
        shifted_in.push_back(scan_in[ALWAYS_ON_CHAINS-1:0]);
      end
      resolved = 1'b1;
      for (int chain = 0; chain < ALWAYS_ON_CHAINS; chain++) begin
        lengths[chain] = chain_length(chain);
        if (lengths[chain] == 0) resolved = 1'b0;
      end
    end

    for (int chain = 0; chain < ALWAYS_ON_CHAINS; chain++) begin
      unknown_before = 0;
      for (int t = 0; t < shifted_out.size(); t++) begin
        if ($isunknown(shifted_out[t][chain]) && (lengths[chain] == 0 || t < lengths[chain])) begin
          unknown_before++;
        end
      end
      if (lengths[chain] == 0) begin
        $display("chain %2d  does not shift: scan_out never carried what scan_in shifted in (%0d unknown bits)",
                 chain, unknown_before);
        fail($sformatf("chain %0d does not shift", chain));
      end else begin
        $display("chain %2d  length %5d  unknown bits before the first shifted bit %0d",
                 chain, lengths[chain], unknown_before);
      end
      if (lengths[chain] > longest_chain) longest_chain = lengths[chain];
    end
    scan_en = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Fall of test_mode after a scan load, rail down
  // ---------------------------------------------------------------------------

  // Clamps, holds, partition clock and reset, each must stay closed
  task automatic check_closed(input string state);
    for (int i = 0; i < probes.count; i++) begin
      if (probes.probe_value[i] !== 1'b0) begin
        leave_errors[0]++;
        fail($sformatf("clamp open after test_mode fell, %s: %s = %b", state, probes.probe_name[i],
                       probes.probe_value[i]));
      end
    end
    for (int i = 0; i < probes.hold_count; i++) begin
      if (probes.hold_enable[i] !== 1'b0) begin
        leave_errors[1]++;
        fail($sformatf("hold open after test_mode fell, %s: %s", state, probes.hold_name[i]));
      end
    end
    if (dut.u_cal.inputs_seen[HELD_BITS-1:0] !== '0) begin
      leave_errors[1]++;
      fail($sformatf("held partition inputs not low after test_mode fell, %s: %h", state,
                     dut.u_cal.inputs_seen[HELD_BITS-1:0]));
    end
    if ((probes.gate_enable | probes.gate_test_enable) !== 1'b0 || dut.u_cal.edges_while_down != 0) begin
      leave_errors[2]++;
      fail($sformatf("partition clock enabled after test_mode fell, %s: enable %b, test enable %b, %0d edges",
                     state, probes.gate_enable, probes.gate_test_enable, dut.u_cal.edges_while_down));
    end
    if (dut.u_cal.rst_n !== 1'b0) begin
      leave_errors[3]++;
      fail($sformatf("partition reset released after test_mode fell, %s: %b", state, dut.u_cal.rst_n));
    end
  endtask

  // The chains are loaded with ones, which sets the partition-on flag and the
  // reset request, with pmu_cal_iso high. The reset still owed gets a 0
  // instead, since it alone would keep the clamps closed. The clocks stop
  // low, scan_en and then test_mode fall, and the clock restarts in function
  // mode.
  task automatic leave_test_mode();
    int start = errors;
    int shifts = longest_chain + SHIFT_MARGIN;

    scan_en = 1'b1;
    for (int shift = 0; shift < shifts; shift++) begin
      scan_in[ALWAYS_ON_CHAINS-1:0] = '1;
      if (probes.cleared_chain >= 0 && shift == shifts - 1 - probes.cleared_position) begin
        scan_in[probes.cleared_chain] = probes.cleared_phase;
      end
      @(negedge clk);
    end
    clocks_stopped = 1'b1;
    #(4 * SHIFT_HALF);
    scan_en = 1'b0;
    #(SETTLE);
    $display("load of ones: on_flag %b, rst_request %b, reset_owed %b, iso_open %b, pass_late %b", probes.on_flag,
             probes.rst_request, probes.reset_owed, probes.iso_open, probes.pass_late);
    if (probes.on_flag !== 1'b1 || probes.rst_request !== 1'b1 || probes.reset_owed !== 1'b0) begin
      fail({"the load of ones left the partition-on flag or the reset request clear, or the reset still ",
            "owed set, so it shows nothing"});
      leave_fails += errors - start;
      return;
    end
    dut.u_cal.edges_while_down = 0;
    test_mode = 1'b0;
    #(SETTLE);
    check_closed("clocks stopped");
    shift_clocks   = 1'b0;
    clocks_stopped = 1'b0;
    for (int cycle = 1; cycle <= RESTART_CYCLES; cycle++) begin
      @(negedge clk);
      check_closed($sformatf("clock cycle %0d after the restart", cycle));
    end
    leave_fails += errors - start;
    leave_state = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    #(WATCHDOG);
    fail("watchdog expired");
    $display("ISO FAIL");
    $finish;
  end

  initial begin
    $display("probes %0d, always-on chains stitched %0d of %0d", probes.count, probes.chains_linked,
             ALWAYS_ON_CHAINS);

    // Reset from an unknown start, partition down
    #(RESET_LENGTH);
    rst_n   = 1'b1;
    presetn = 1'b1;
    cycles(10);
    checking = 1'b1;

    // Rail down: registers, a frame and refused partition accesses
    fork
      send_beats(2048);
      apb_isolated();
    join

    // Rail up in the controller's order
    power_up();
    apb_poll_cal_on(1'b1);
    fork
      send_beats(256);
      apb_running();
    join
    cycles(200);

    // Rail down in the controller's order, then once more at the shortest spacing
    power_down(4, 12);
    apb_poll_cal_on(1'b0);
    fork
      send_beats(512);
      apb_isolated();
    join
    power_up();
    apb_poll_cal_on(1'b1);
    cycles(100);
    power_down(1, 4);
    apb_isolated();
    cycles(50);

    // Shift part, then the fall of test_mode after a load
    clamp_errors = errors;
    if (probes.chains_linked == ALWAYS_ON_CHAINS) begin
      shift_chains();
      shift_state = 1;
      leave_test_mode();
    end

    // A run that never saw unknown partition outputs, open clamps or a
    // finished round proves nothing.
    checking = 1'b0;
    if (unknown_inputs == 0) fail("the partition outputs were never unknown");
    if (open_samples < 100)  fail($sformatf("the clamps were open in %0d samples only", open_samples));
    if (status_words < 1)    fail("no round ended on the move stream");
    if (rail_checks != 2)    fail($sformatf("%0d power-downs checked before the rail fell, not 2", rail_checks));
    $display("");
    $display("part                         result");
    $display("clamps, rail down and up     %s  (%0d samples: %0d rail down, %0d clamps open; %0d probes; %0d rounds)",
             clamp_errors == rail_fails ? "pass" : "FAIL", samples, down_samples, open_samples, probes.count, status_words);
    $display("rail off at 4 cycles         %s  (%0d power-downs: reset, %0d hold enables, held inputs and clock gate off half a cycle before the rail falls)",
             rail_errors == 0 && rail_checks == 2 ? "pass" : "FAIL", rail_checks, probes.hold_count);
    if (shift_state == 0) begin
      $display("shift, rail down             NOT RUN  (%0d of %0d always-on chains stitched)",
               probes.chains_linked, ALWAYS_ON_CHAINS);
    end else begin
      $display("shift, rail down             %s", errors == clamp_errors + leave_fails ? "pass" : "FAIL");
    end
    if (leave_state == 0) begin
      $display("test_mode fall after a load  NOT RUN");
    end else begin
      $display("test_mode fall after a load  clamps %s, holds %s, partition clock %s, partition reset %s",
               leave_errors[0] == 0 ? "pass" : "FAIL", leave_errors[1] == 0 ? "pass" : "FAIL",
               leave_errors[2] == 0 ? "pass" : "FAIL", leave_errors[3] == 0 ? "pass" : "FAIL");
    end
    if (errors != 0) begin
      $display("ISO FAIL: %0d errors", errors);
    end else if (shift_state == 0 || leave_state == 0) begin
      $display("ISO NOT COMPLETE: the shift part or the fall of test_mode has not run");
    end else begin
      $display("ISO PASS");
    end
    $finish;
  end

endmodule
