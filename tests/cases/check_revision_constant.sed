# -----------------------------------------------------------------------------
# check_revision_constant.sed
# Revision bit 0 read from a tie outside its pair
# -----------------------------------------------------------------------------

# The cell of bit 0 that drives a net loses it, and a tie cell of another
# name and the same value drives that net in its place, so the read logic of
# bit 0 sees a plain constant. Either cell of the pair may be the one in use.
/u_revision\.u_bit0_high[ (]/ {
  :high
  /;/! {
    N
    b high
  }
  s/\.L_HI\(([^()]*[^() ][^()]*)\)(.*;)/.L_HI()\2\n  sg13g2_tiehi merged_revision_bit0 (.L_HI(\1));/
}
/u_revision\.u_bit0_low[ (]/ {
  :low
  /;/! {
    N
    b low
  }
  s/\.L_LO\(([^()]*[^() ][^()]*)\)(.*;)/.L_LO()\2\n  sg13g2_tielo merged_revision_bit0 (.L_LO(\1));/
}
