# -----------------------------------------------------------------------------
# place.tcl
# Global placement, scan chains and repair of the partition
# -----------------------------------------------------------------------------

source flow/orc_cal/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/parasitics.tcl
source flow/lib/supplies.tcl
read_db $build/2_pdn.odb
read_constraints $sdc

source $platform/setRC.tcl
corner_estimates
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---- Placement --------------------------------------------------------------

global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

scan_stitch clk $scan_chains $build/reports/scan_chains.rpt
global_placement -incremental -density $place_density

# ---- Repair -----------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name $build/reports/place_legality.rpt
check_macros $build/reports/place_macros.rpt

global_connect
check_supplies {VDD_CAL VSS} $build/reports/place_supplies.rpt

# ---- Timing -----------------------------------------------------------------

check_constraints $build/reports/place_check_setup.rpt
estimate_parasitics -placement
source flow/lib/timing_reports.tcl

# ---- Congestion -------------------------------------------------------------

global_route -allow_congestion -verbose -guide_file $build/3_place.guide \
    -congestion_report_file $build/reports/place_congestion.rpt

write_db      $build/3_place.odb
write_def     $build/3_place.def
write_verilog $build/3_place.v
