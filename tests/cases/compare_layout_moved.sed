# -----------------------------------------------------------------------------
# compare_layout_moved.sed
# Metal change with one spare moved and a clock wire shifted
# -----------------------------------------------------------------------------

# A spare NOR2 of group 3 moves one site east, and the first wire of the
# clock leaf that feeds the group's gate moves one track north.
/^    - spare_g03_nor1 sg13g2_nor2_1 /s/( 143520 1323000 )/( 144000 1323000 )/
/^    - clknet_leaf_92_clk /{
  n
  s/( 162330 1264200 )/( 162330 1264620 )/
}
