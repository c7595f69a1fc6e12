// -----------------------------------------------------------------------------
// orc_test_mux.sv
// Test-mode select of a reset or control
// -----------------------------------------------------------------------------

module orc_test_mux (
  input  logic func_in,
  input  logic test_in,
  input  logic test_mode,
  output logic y
);

  // One kit multiplexer, kept as placed. Logic synthesis is free to build
  // a two-way select from gates with a redundant term that joins both data
  // inputs; there, a held test_mode of 0 no longer blocks the test input,
  // and the tester's raw reset would reach the partition's reset pin in
  // functional mode. A multiplexer cell blocks it.
  sg13g2_mux2_1 u_cell (
    .A0 (func_in),
    .A1 (test_in),
    .S  (test_mode),
    .X  (y)
  );

endmodule
