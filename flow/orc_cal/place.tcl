# -----------------------------------------------------------------------------
# place.tcl
# Global placement, scan chains and repair of the partition
# -----------------------------------------------------------------------------

source flow/orc_cal/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/parasitics.tcl
source flow/lib/supplies.tcl
source flow/lib/fanout.tcl
source flow/lib/spares.tcl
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

# The spares go into their boxes once the chains are stitched without them,
# and the scan enable tree, the reset repair and the clock tree that follow
# count them as loads.
spare_insert $spare_centres clk scan_en

# The scan enable reaches every scan flop, and repair alone left it as
# chains of small buffers (run route-5), so it gets a tree by place first.
port_tree scan_en 8 sg13g2_buf_1 sg13g2_buf_4

# ---- Repair -----------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup

# Setup repair sizes cells up on paths that met as well. Slack above the
# margin goes back to power before the clock tree, keeping 0.3 ns for its
# skew.
repair_timing -recover_power 100 -setup_margin 0.30

detailed_placement
check_placement -verbose -report_file_name $build/reports/place_legality.rpt
check_macros $build/reports/place_macros.rpt

global_connect
spare_write_map $build/reports/spare_map.tsv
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
