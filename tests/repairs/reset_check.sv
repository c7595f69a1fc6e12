// -----------------------------------------------------------------------------
// reset_check.sv
// Memory reset against the core reset before the repair
// -----------------------------------------------------------------------------

module reset_check (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode
);

  // ---------------------------------------------------------------------------
  // Current and earlier text
  // ---------------------------------------------------------------------------

  // The clock and both inputs are free on the proof's own step, and the
  // reset input is low in the first step. The script renames the earlier
  // module to orc_reset_sync_before, whose output every register of the
  // core took.
  logic started;
  logic reset_in;
  logic core;
  logic memory;
  logic enable;
  logic core_before;

  assign reset_in = rst_n & started;

  orc_reset_sync #(
    .MEMORY_RESET (1'b1)
  ) u_new (
    .clk            (clk),
    .rst_n_in       (reset_in),
    .test_mode      (test_mode),
    .rst_n_out      (core),
    .rst_n_mem_out  (memory),
    .mem_enable_out (enable)
  );

  orc_reset_sync_before u_old (
    .clk       (clk),
    .rst_n_in  (reset_in),
    .test_mode (test_mode),
    .rst_n_out (core_before)
  );

  // Values of the step before, and whether a rising edge has passed since
  // the synchronizer last released the core reset
  logic [4:0] last;
  logic       released;
  logic       clk_last;
  logic       core_last;
  logic       memory_last;
  logic       test_last;
  logic       released_last;
  logic       release_now;
  logic       rising_edge;
  logic       unclocked;

  assign released = u_new.released;

  step_history u_history (
    .now      ({clk, core, memory, test_mode, released}),
    .rise     (release_now),
    .edge_now (rising_edge),
    .last     (last),
    .started  (started),
    .fresh    (unclocked)
  );

  assign {clk_last, core_last, memory_last, test_last, released_last} = last;
  assign release_now = started & released & ~released_last;
  assign rising_edge = started & clk & ~clk_last;

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  logic function_mode;

  assign function_mode = started & ~test_mode & ~test_last;

  always_comb begin
    // The core reset is that of the earlier text
    core_unchanged : assert (core == core_before);

    // The loss log's memory enable is the memory reset on a net of its own
    enable_is_memory : assert (enable == memory);

    // The memory reset is asserted only with the core reset, and in test
    // mode it is the core reset
    memory_with_core : assert (memory || !core);
    if (test_mode) begin
      memory_in_test : assert (memory == core);
    end

    // In function mode it asserts only at a rising clock edge, or before the
    // first edge after the synchronizer released the core reset, which is
    // its own release too. It releases only with the core reset, and is the
    // core reset from the first rising edge after the core reset asserted.
    if (function_mode) begin
      if (memory_last && !memory) begin
        memory_at_edge : assert (rising_edge || unclocked);
      end
      if (!memory_last && memory) begin
        memory_released_with_core : assert (core && !core_last);
      end
      if (rising_edge && !core_last) begin
        memory_after_edge : assert (memory == core);
      end
    end
  end

  // The core reset asserted while the memory reset waits for the edge, and
  // the memory reset asserted
  always_comb begin
    reach_memory_late     : assert (!(function_mode && !core && memory));
    reach_memory_asserted : assert (!(function_mode && !memory));
  end

endmodule
