// -----------------------------------------------------------------------------
// first_step.v
// Flags of the proof's first steps and of test mode
// -----------------------------------------------------------------------------

// later is low in the first step only and settled in the first two.
// functional stays high until test_mode is first seen high.
module first_step (
  input      test_mode,
  output reg later,
  output reg settled,
  output     functional
);

  reg untested;

  initial later = 1'b0;
  initial settled = 1'b0;
  initial untested = 1'b1;

  always @($global_clock) begin
    later    <= 1'b1;
    settled  <= later;
    untested <= untested & ~test_mode;
  end

  assign functional = untested & ~test_mode;

endmodule
