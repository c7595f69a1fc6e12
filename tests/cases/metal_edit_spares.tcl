# -----------------------------------------------------------------------------
# metal_edit_spares.tcl
# Metal change case: a spare inverter drives two spares
# -----------------------------------------------------------------------------

# The inverter of spare group 1 drives the group's buffer and one NOR input,
# which leave their tie nets for a new net.
metal_move spare_g01_inv0  Y  metal_case_inverted
metal_move spare_g01_buf0  A  metal_case_inverted
metal_move spare_g01_nor0  A  metal_case_inverted
