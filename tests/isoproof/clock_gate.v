// -----------------------------------------------------------------------------
// clock_gate.v
// Kit clock gate read as its enable condition
// -----------------------------------------------------------------------------

// The cell latches GATE | SCE while CLK is low, so the condition in a cycle
// decides whether the gated clock pulses at the rising edge that ends it.
// The proof steps once a cycle and compares that condition.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  assign GCLK = GATE | SCE;

endmodule
