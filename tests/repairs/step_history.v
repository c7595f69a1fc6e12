// -----------------------------------------------------------------------------
// step_history.v
// Values of the proof's previous steps
// -----------------------------------------------------------------------------

// started is low in the first step only. last holds now of the step before,
// free in the first step. fresh is high from the step after a rise until the
// step after the next edge.
module step_history (
  input      [4:0] now,
  input            rise,
  input            edge_now,
  output reg [4:0] last,
  output reg       started,
  output reg       fresh
);

  initial started = 1'b0;
  initial fresh = 1'b0;

  always @($global_clock) begin
    last    <= now;
    started <= 1'b1;
    fresh   <= rise | (fresh & ~edge_now);
  end

endmodule
