// -----------------------------------------------------------------------------
// orc_revision.sv
// Revision field, one pair of tie cells a bit
// -----------------------------------------------------------------------------

module orc_revision (
  output logic [7:0] revision
);

  // Every bit has a high and a low tie cell of its own, and its net is
  // drawn to exactly one of them. A metal change steps the revision by
  // moving a bit's net to the other cell of its pair, so both cells stay in
  // the base layers and the idle one keeps its output open. The wiring
  // below gives revision 0x10.

  // Bit 0
  sg13g2_tiehi u_bit0_high (
    .L_HI ()
  );

  sg13g2_tielo u_bit0_low (
    .L_LO (revision[0])
  );

  // Bit 1
  sg13g2_tiehi u_bit1_high (
    .L_HI ()
  );

  sg13g2_tielo u_bit1_low (
    .L_LO (revision[1])
  );

  // Bit 2
  sg13g2_tiehi u_bit2_high (
    .L_HI ()
  );

  sg13g2_tielo u_bit2_low (
    .L_LO (revision[2])
  );

  // Bit 3
  sg13g2_tiehi u_bit3_high (
    .L_HI ()
  );

  sg13g2_tielo u_bit3_low (
    .L_LO (revision[3])
  );

  // Bit 4
  sg13g2_tiehi u_bit4_high (
    .L_HI (revision[4])
  );

  sg13g2_tielo u_bit4_low (
    .L_LO ()
  );

  // Bit 5
  sg13g2_tiehi u_bit5_high (
    .L_HI ()
  );

  sg13g2_tielo u_bit5_low (
    .L_LO (revision[5])
  );

  // Bit 6
  sg13g2_tiehi u_bit6_high (
    .L_HI ()
  );

  sg13g2_tielo u_bit6_low (
    .L_LO (revision[6])
  );

  // Bit 7
  sg13g2_tiehi u_bit7_high (
    .L_HI ()
  );

  sg13g2_tielo u_bit7_low (
    .L_LO (revision[7])
  );

endmodule
