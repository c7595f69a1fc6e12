// -----------------------------------------------------------------------------
// clock_gate.v
// Kit clock gate as a sampled latch
// -----------------------------------------------------------------------------

// The latch is open while CLK is low, as in the kit cell. It is kept in a
// register of the proof's own step, so that a gated register's clock does
// not depend on its own gate input within one step, which a latch read as
// logic would do.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg  stored;
  wire open;

  assign open = CLK ? stored : (GATE | SCE);

  always @($global_clock) begin
    stored <= open;
  end

  assign GCLK = CLK & stored;

endmodule
