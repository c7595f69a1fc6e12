# -----------------------------------------------------------------------------
# finish.tcl
# Fill, checks, extracted timing and final files of the partition
# -----------------------------------------------------------------------------

source flow/orc_cal/setup.tcl
set timing_corners {slow fast}
source flow/lib/libraries.tcl
source flow/lib/supplies.tcl
source flow/lib/stage_reports.tcl
source flow/lib/parasitics.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl

# ---- Fill -------------------------------------------------------------------

# Plain fill only: the kit's decap cells break rule M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# ---- Checks -----------------------------------------------------------------

check_placement -verbose -report_file_name $build/reports/finish_legality.rpt
check_supplies {VDD_CAL VSS} $build/reports/finish_supplies.rpt
drt::check_drc -output_file $build/reports/finish_drc.rpt
puts "finish: [marker_count $build/reports/finish_drc.rpt] routing violations"
check_antennas -report_file $build/reports/finish_antennas.rpt

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

# ---- Extracted timing -------------------------------------------------------

read_signoff_parasitics $build/parasitics/final
foreach name {slow typ fast} {
    file copy -force $build/parasitics/final/$name.spef $build/final_$name.spef
}
report_stage finish
