# -----------------------------------------------------------------------------
# metal_edit_short.tcl
# Metal change case: a touched pin shorted to VSS
# -----------------------------------------------------------------------------

# The spare edit, with a VSS box on Metal1 over the lower half of the
# buffer's input pin. The scratch route must fail on the short, which lies
# on a touched net.
source tests/cases/metal_edit_spares.tcl

set block  [ord::get_db_block]
set pin    [[$block findInst spare_g01_buf0] findITerm A]
set box    [$pin getBBox]
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set vss    [lindex [[$block findNet VSS] getSWires] 0]

# Both sides even, as a special wire is written as a path
set x_min [expr {[$box xMin] / 10 * 10}]
set x_max [expr {([$box xMax] + 9) / 10 * 10}]
set y_min [expr {[$box yMin] / 10 * 10}]
set y_max [expr {([$box yMin] + [$box yMax]) / 20 * 10}]
odb::dbSBox_create $vss $metal1 $x_min $y_min $x_max $y_max NONE
puts "case: VSS box ($x_min $y_min) ($x_max $y_max) on Metal1 over spare_g01_buf0/A"
