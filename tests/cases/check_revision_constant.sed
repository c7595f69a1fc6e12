# -----------------------------------------------------------------------------
# check_revision_constant.sed
# Revision bit 0 read from a tie outside its pair
# -----------------------------------------------------------------------------

# The high cell of bit 0 loses its net, and a tie cell of another name drives
# that net in its place, so the read logic of bit 0 sees a plain constant.
/u_revision\.u_bit0_high[ (]/ {
  :statement
  /;/! {
    N
    b statement
  }
  s/\.L_HI\(([^()]*)\)(.*;)/.L_HI()\2\n  sg13g2_tiehi merged_revision_bit0 (.L_HI(\1));/
}
