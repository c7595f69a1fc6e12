// -----------------------------------------------------------------------------
// orc_iddq_tb.sv
// Four-state IDDQ measurement states of both netlists
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module orc_iddq_tb;

  import orc_scan_chains::*;

  // ---------------------------------------------------------------------------
  // Rail state and timing
  // ---------------------------------------------------------------------------

`ifdef IDDQ_RAIL_DOWN
  localparam bit      RAIL_DOWN    = 1'b1;
`else
  localparam bit      RAIL_DOWN    = 1'b0;
`endif

  localparam realtime SHIFT_HALF   = 20ns;
  localparam realtime SAMPLE_DELAY = 10ns;
  localparam realtime SETTLE       = 200ns;
  localparam realtime MEASURE      = 2us;
  localparam int      RESET_CYCLES = 4;
  localparam int      HOLD_CYCLES  = 4;
  localparam int      TOP_CHAINS   = 12;
  localparam int      NAMES_SHOWN  = 200;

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
  logic         m_move_tready = 1'b0;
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
  logic         test_mode     = 1'b1;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  orc_top dut (.*);

  // Net lists of both netlists
  orc_iddq_nets nets ();

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks run at the shift period and rise together. Stopped, they
  // rest low.
  bit clocks_running = 1'b1;

  always #(SHIFT_HALF) begin
    if (clocks_running) begin
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  task automatic stop_clocks();
    @(negedge clk);
    clocks_running = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int    chains;
  int    load_length;
  int    errors = 0;
  string rows [$];

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic void row(input string part, input string result, input string figures);
    rows.push_back({padded(part, 35), padded(result, 6), figures});
    if (result == "FAIL") errors++;
  endfunction

  function automatic string verdict(input bit passed);
    return passed ? "pass" : "FAIL";
  endfunction

  // ---------------------------------------------------------------------------
  // Net checks
  // ---------------------------------------------------------------------------

  // Unknown always-on nets. With the rail down the partition's output pins
  // float and are left out, since their clamps are what is judged.
  task automatic check_always_on(input string state);
    int checked  = 0;
    int unknown  = 0;
    int floating = 0;

    for (int i = 0; i < nets.ALWAYS_ON_NETS; i++) begin
      if (RAIL_DOWN && nets.from_partition[i]) continue;
      checked++;
      if ($isunknown(nets.always_on[i])) begin
        unknown++;
        if (nets.always_on[i] === 1'bz) floating++;
        if (unknown <= NAMES_SHOWN) begin
          $display("unknown net, %s: %s = %b", state, nets.always_on_name[i], nets.always_on[i]);
        end
      end
    end
    row($sformatf("always-on nets, %s", state), verdict(unknown == 0),
        $sformatf("%0d nets checked, %0d unknown (%0d Z)", checked, unknown, floating));
  endtask

  // Input pins with no net float in silicon and may read as known here
  task automatic check_open_inputs();
    foreach (nets.open_input_name[i]) $display("open input pin: %s", nets.open_input_name[i]);
    row("input pins connected", verdict(nets.OPEN_INPUTS == 0),
        $sformatf("%0d pins of the top level's cells, %0d open", nets.INPUT_PINS, nets.OPEN_INPUTS));
    if (!RAIL_DOWN) begin
      foreach (nets.partition_open_name[i]) $display("open input pin: u_cal/%s", nets.partition_open_name[i]);
      row("partition input pins connected", verdict(nets.PARTITION_OPEN == 0),
          $sformatf("%0d pins of the partition's cells, %0d open", nets.PARTITION_PINS, nets.PARTITION_OPEN));
    end
  endtask

  // Spare inputs, read at each cell's own pin, so that a pin left open reads
  // Z even where its net is known. The partition's spares are judged with
  // the rail up only.
  task automatic check_spares(input string state);
    int unknown  = 0;
    int floating = 0;

    for (int i = 0; i < nets.TOP_SPARE_PINS; i++) begin
      if ($isunknown(nets.top_spare_pin[i])) begin
        unknown++;
        if (nets.top_spare_pin[i] === 1'bz) floating++;
        $display("unknown spare input, %s: %s = %b", state, nets.top_spare_pin_name[i], nets.top_spare_pin[i]);
      end
    end
    row($sformatf("top spare inputs, %s", state), verdict(unknown == 0),
        $sformatf("%0d pins checked, %0d unknown (%0d Z)", nets.TOP_SPARE_PINS, unknown, floating));
    if (RAIL_DOWN) return;

    unknown  = 0;
    floating = 0;
    for (int i = 0; i < nets.CAL_SPARE_PINS; i++) begin
      if ($isunknown(nets.cal_spare_pin[i])) begin
        unknown++;
        if (nets.cal_spare_pin[i] === 1'bz) floating++;
        $display("unknown spare input, %s: %s = %b", state, nets.cal_spare_pin_name[i], nets.cal_spare_pin[i]);
      end
    end
    row($sformatf("partition spare inputs, %s", state), verdict(unknown == 0),
        $sformatf("%0d pins checked, %0d unknown (%0d Z)", nets.CAL_SPARE_PINS, unknown, floating));
  endtask

  // A rail-down run whose partition outputs are known proves nothing
  task automatic check_floating();
    int unknown = 0;

    for (int i = 0; i < nets.ALWAYS_ON_NETS; i++) begin
      if (nets.from_partition[i] && $isunknown(nets.always_on[i])) unknown++;
    end
    row("partition outputs unknown", verdict(unknown == nets.PARTITION_OUTPUTS),
        $sformatf("%0d of %0d output pins", unknown, nets.PARTITION_OUTPUTS));
    row("scan_out[15:12] clamped", verdict(scan_out[15:12] === 4'b0000),
        $sformatf("read %b", scan_out[15:12]));
  endtask

  // Nets that change while the clocks are stopped, the partition's with the
  // rail up
  task automatic check_quiescent();
    int changed = 0;
    int inner   = 0;

    nets.snapshot           = nets.always_on;
    nets.partition_snapshot = nets.partition_net;
    #(MEASURE);
    for (int i = 0; i < nets.ALWAYS_ON_NETS; i++) begin
      if (RAIL_DOWN && nets.from_partition[i]) continue;
      if (nets.always_on[i] !== nets.snapshot[i]) begin
        changed++;
        if (changed <= NAMES_SHOWN) begin
          $display("net changed while measuring: %s %b to %b", nets.always_on_name[i], nets.snapshot[i],
                   nets.always_on[i]);
        end
      end
    end
    row("always-on nets steady", verdict(changed == 0),
        $sformatf("%0d changed over %0.0f ns with the clocks stopped", changed, MEASURE));
    if (RAIL_DOWN) return;

    for (int i = 0; i < nets.PARTITION_NETS; i++) begin
      if (nets.partition_net[i] !== nets.partition_snapshot[i]) begin
        inner++;
        if (inner <= NAMES_SHOWN) begin
          $display("net changed while measuring: u_cal/%s %b to %b", nets.partition_name[i],
                   nets.partition_snapshot[i], nets.partition_net[i]);
        end
      end
    end
    row("partition nets steady", verdict(inner == 0),
        $sformatf("%0d changed over %0.0f ns with the clocks stopped", inner, MEASURE));
  endtask

  // Inputs of the unpowered partition must be low, or they feed its rail
  // through the input diodes.
  task automatic check_partition_inputs(input string part = "partition inputs held low");
    int high = 0;

    for (int i = 0; i < nets.PARTITION_INPUTS; i++) begin
      if (nets.partition_input[i] !== 1'b0) begin
        high++;
        $display("partition input not held low: %s = %b", nets.partition_input_name[i],
                 nets.partition_input[i]);
      end
    end
    row(part, verdict(high == 0),
        $sformatf("%0d of %0d pins not low", high, nets.PARTITION_INPUTS));
  endtask

  // The partition's own nets, spares included. With the rail down the
  // partition is unpowered and its nets are not judged.
  task automatic check_partition(input string state);
    int unknown  = 0;
    int floating = 0;

    if (RAIL_DOWN) begin
      row($sformatf("partition nets, %s", state), "info", "not judged, VDD_CAL down");
      return;
    end
    for (int i = 0; i < nets.PARTITION_NETS; i++) begin
      if ($isunknown(nets.partition_net[i])) begin
        unknown++;
        if (nets.partition_net[i] === 1'bz) floating++;
        if (unknown <= NAMES_SHOWN) begin
          $display("unknown net in the partition, %s: %s = %b", state, nets.partition_name[i],
                   nets.partition_net[i]);
        end
      end
    end
    row($sformatf("partition nets, %s", state), verdict(unknown == 0),
        $sformatf("%0d nets checked, %0d unknown (%0d Z)", nets.PARTITION_NETS, unknown, floating));
  endtask

  // ---------------------------------------------------------------------------
  // Scan load and unload
  // ---------------------------------------------------------------------------

  logic [15:0] pattern [];

  // Inputs change a quarter period after each rising edge, clear of both
  // edges of both clocks.
  task automatic load(input bit ones = 1'b0);
    pattern = new[load_length];
    foreach (pattern[t]) begin
      pattern[t] = '0;
      for (int chain = 0; chain < chains; chain++) pattern[t][chain] = ones ? 1'b1 : 1'($urandom_range(1));
    end
    if (ones && CLEARED_CHAIN >= 0 && CLEARED_CHAIN < chains && CLEARED_POSITION < load_length) begin
      pattern[load_length - 1 - CLEARED_POSITION][CLEARED_CHAIN] = CLEARED_PHASE;
    end

    @(posedge clk);
    #(SAMPLE_DELAY);
    scan_en = 1'b1;
    scan_in = pattern[0];
    for (int t = 1; t <= load_length; t++) begin
      @(posedge clk);
      #(SAMPLE_DELAY);
      if (t < load_length) scan_in = pattern[t];
    end
  endtask

  // After a load of load_length bits a chain of length L shows bit
  // load_length - L first, and each unload edge brings the next.
  task automatic unload();
    int wrong [CHAINS];
    int longest = 0;
    int failed  = 0;
    logic [15:0] seen;

    for (int chain = 0; chain < chains; chain++) begin
      wrong[chain] = 0;
      if (TRACED_LENGTH[chain] > longest) longest = TRACED_LENGTH[chain];
    end

    scan_en = 1'b1;
    #(SETTLE);
    clocks_running = 1'b1;
    for (int u = 0; u < longest; u++) begin
      if (u > 0) begin
        @(posedge clk);
        #(SAMPLE_DELAY);
      end
      seen = scan_out;
      for (int chain = 0; chain < chains; chain++) begin
        automatic int length = TRACED_LENGTH[chain];
        if (u < length && seen[chain] !== (pattern[load_length - length + u][chain] ^ INVERTED[chain])) begin
          wrong[chain]++;
        end
      end
    end

    for (int chain = 0; chain < chains; chain++) begin
      if (wrong[chain] != 0) begin
        failed++;
        $display("chain %0d: %0d of %0d bits unloaded differ from the load", chain, wrong[chain],
                 TRACED_LENGTH[chain]);
      end
    end
    row("load read back", verdict(failed == 0), $sformatf("%0d of %0d chains differ", failed, chains));
  endtask

  // ---------------------------------------------------------------------------
  // Fall of test_mode after a load, VDD_CAL down
  // ---------------------------------------------------------------------------

  // A load of ones sets the partition-on flag and the reset request. The
  // reset still owed gets a 0 instead, since it alone would keep the clamps
  // closed. With the clocks stopped and pmu_cal_iso high, test_mode then
  // falls, and the clamps, holds, partition clock and partition reset must
  // stay closed.
  task automatic leave_test_mode();
    int clamps_open = 0;
    int holds_open  = 0;

    load(1'b1);
    stop_clocks();
    #(SETTLE);
    scan_en = 1'b0;
    #(SETTLE);
    row("load of ones", verdict(nets.on_flag === 1'b1 && nets.rst_request === 1'b1 && nets.reset_owed === 1'b0),
        $sformatf("on_flag %b, rst_request %b, reset_owed %b, iso_open %b", nets.on_flag, nets.rst_request,
                  nets.reset_owed, nets.iso_open));
    if (nets.on_flag !== 1'b1 || nets.rst_request !== 1'b1 || nets.reset_owed !== 1'b0) return;
    test_mode = 1'b0;
    #(SETTLE);

    for (int i = 0; i < nets.CLAMPS; i++) begin
      if (nets.clamp_out[i] !== 1'b0) begin
        clamps_open++;
        $display("clamp open after test_mode fell: %s = %b", nets.clamp_name[i], nets.clamp_out[i]);
      end
    end
    row("test_mode fall: clamps closed", verdict(clamps_open == 0 && scan_out[15:12] === 4'b0000),
        $sformatf("%0d of %0d open, scan_out[15:12] %b", clamps_open, nets.CLAMPS, scan_out[15:12]));

    for (int i = 0; i < nets.HOLDS; i++) begin
      if (nets.hold_enable[i] !== 1'b0) begin
        holds_open++;
        $display("hold open after test_mode fell: %s = %b", nets.hold_name[i], nets.hold_enable[i]);
      end
    end
    row("test_mode fall: holds closed", verdict(holds_open == 0),
        $sformatf("%0d of %0d enables not low", holds_open, nets.HOLDS));

    row("test_mode fall: clock gate off", verdict((nets.gate_enable | nets.gate_test_enable) === 1'b0),
        $sformatf("enable %b, test enable %b", nets.gate_enable, nets.gate_test_enable));
    if (nets.partition_reset !== 1'b0) $display("partition reset released after test_mode fell: %b", nets.partition_reset);
    row("test_mode fall: reset low", verdict(nets.partition_reset === 1'b0),
        $sformatf("u_cal/rst_n %b", nets.partition_reset));
    check_partition_inputs("test_mode fall: inputs held low");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    automatic bit traced       = 1'b1;
    automatic int plain_faults = 0;

    chains      = RAIL_DOWN ? TOP_CHAINS : CHAINS;
    load_length = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (TRACE_FAULT[chain] != "" || TRACED_LENGTH[chain] == 0) begin
        $display("chain %0d not traced: %s", chain, TRACE_FAULT[chain]);
        traced = 1'b0;
      end
      if (TRACED_LENGTH[chain] > load_length) load_length = TRACED_LENGTH[chain];
      if (PLAIN_FAULT[chain] != "") begin
        $display("chain %0d: %s", chain, PLAIN_FAULT[chain]);
        plain_faults++;
      end
    end
    row("plain flops off the chains", verdict(plain_faults == 0),
        $sformatf("%0d chains hold a flop that must stay plain", plain_faults));
    $display("VDD_CAL %s, chains 0 to %0d loaded with %0d shifts", RAIL_DOWN ? "down" : "up", chains - 1,
             load_length);

    // Inputs of the pattern, static from power-on
    s_pix_tdata   = {$urandom(), $urandom(), $urandom(), $urandom()};
    s_pix_tvalid  = $urandom_range(1);
    s_pix_tuser   = $urandom_range(1);
    s_pix_tlast   = $urandom_range(1);
    m_move_tready = $urandom_range(1);
    paddr         = $urandom();
    psel          = $urandom_range(1);
    penable       = $urandom_range(1);
    pwrite        = $urandom_range(1);
    pwdata        = $urandom();

    // Reset in test mode, then the power controls of the rail's state
    repeat (RESET_CYCLES) @(posedge clk);
    if (!RAIL_DOWN) begin
      #(SAMPLE_DELAY);
      pmu_cal_ack = 1'b1;
      @(posedge clk);
      #(SAMPLE_DELAY);
      pmu_cal_rst_n = 1'b1;
      @(posedge clk);
      #(SAMPLE_DELAY);
      pmu_cal_iso = 1'b0;
    end
    @(posedge clk);
    #(SAMPLE_DELAY);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (HOLD_CYCLES) @(posedge clk);

    // The kit's SRAM model writes unknown words while the chains still hold
    // unknown bits, where silicon writes definite ones. A first load fills
    // every flop, the SRAM words are drawn after it, and the measured
    // pattern is the second load.
    if (traced) begin
      load();
      nets.fill_memories();
      load();

      // Clocks stopped low, then the measurement state
      stop_clocks();
      #(SETTLE);
      check_always_on("scan_en 1");
      check_partition("scan_en 1");
      check_spares("scan_en 1");
      scan_en = 1'b0;
      #(SETTLE);
      check_always_on("scan_en 0");
      check_partition("scan_en 0");
      check_spares("scan_en 0");
      check_quiescent();
      check_open_inputs();
      if (RAIL_DOWN) begin
        check_floating();
        check_partition_inputs();
      end
      unload();
      if (RAIL_DOWN) leave_test_mode();
    end else begin
      row("chains traced", "FAIL", "a chain to load has a trace fault");
    end

    $display("");
    $display("part                               result");
    foreach (rows[i]) $display("%s", rows[i]);
    $display("");
    if (errors == 0) begin
      $display("IDDQ PASS");
    end else begin
      $display("IDDQ FAIL: %0d of %0d parts failed", errors, rows.size());
    end
    $finish;
  end

endmodule
