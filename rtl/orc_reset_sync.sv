// -----------------------------------------------------------------------------
// orc_reset_sync.sv
// Reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module orc_reset_sync #(
  parameter bit MEMORY_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_mem_out,
  output logic mem_enable_out
);

  logic meta;
  logic released;

  // Asynchronous assert, two-flop release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // The port drives the reset directly in test mode, so the tester controls
  // every reset pin during shift and capture.
  assign rst_n_out = test_mode ? rst_n_in : released;

  // Memory reset
  // The registers in front of the SRAMs' pins must never change between clk
  // edges, so their reset asserts from a copy of the released stage taken at
  // each edge, and releases with that stage.
  if (MEMORY_RESET) begin : g_memory
    logic held;

    always_ff @(posedge clk) begin
      held <= released;
    end

    assign rst_n_mem_out = test_mode ? rst_n_in : (held | released);

    // A memory whose pins come from the cleared registers through logic
    // settles too late after the reset tree, so its enable is cut by a
    // copy of the memory reset on a net of its own.
    orc_test_mux u_enable_mux (
      .func_in   (held | released),
      .test_in   (rst_n_in),
      .test_mode (test_mode),
      .y         (mem_enable_out)
    );
  end else begin : g_plain
    assign rst_n_mem_out  = rst_n_out;
    assign mem_enable_out = rst_n_out;
  end

endmodule
