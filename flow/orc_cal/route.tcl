# -----------------------------------------------------------------------------
# route.tcl
# Global and detailed routing of the partition
# -----------------------------------------------------------------------------

source flow/orc_cal/setup.tcl
set timing_corners {slow fast}
source flow/lib/libraries.tcl
source flow/lib/stage_reports.tcl
source flow/lib/parasitics.tcl
read_db $build/4_clock.odb
set ::clock_tree_built 1
read_constraints $sdc

source $platform/setRC.tcl
corner_estimates
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---- Global route -----------------------------------------------------------

# Metal2 crowds the cells' pins and slows detailed routing most, so global
# routing keeps a third of its tracks over the logic column, and 85% of
# Metal4. The SRAM column, its channels and the horizontal layers leading
# into them keep every track, because any cut there overflowed the channels'
# mouths. The logic column ends on a gcell edge, since the gcells that its
# edge cut overflowed too.
set column_west  [[[lindex [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] 0] getBBox] xMin]
set logic_east   [gcell_edge_below [expr {$column_west - [ord::microns_to_dbu $halo_x]}]]
set logic_column [list 0 0 [ord::dbu_to_microns $logic_east] $partition_height]
set_global_routing_region_adjustment $logic_column -layer Metal2 -adjustment 0.65
set_global_routing_region_adjustment $logic_column -layer Metal4 -adjustment 0.15

set congestion $build/reports/route_congestion.rpt
file delete -force $congestion
global_route -verbose -guide_file $build/5_1_global.guide -congestion_report_file $congestion
require_no_overflow $congestion

# ---- Repair on the global routes --------------------------------------------

# Nets that cross the SRAM column detour round the macros once routed, so
# the repair keeps a margin on slew and load.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -skip_buffer_removal {*}$::routed_setup_options -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# ---- Antennas ---------------------------------------------------------------

global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental
global_connect

require_no_overflow $congestion
estimate_parasitics -global_routing
report_stage global
write_db $build/5_1_global.odb

# Setup read 0.4 to 0.6 ns better once extracted than on the global routes.
require_setup_within 0.1

# ---- Detailed route ---------------------------------------------------------

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
puts "route: [detailed_route_num_drvs] violations left"

# ---- Repair on extracted wires ----------------------------------------------

# Slew and hold read differently on the extracted wires than on the global
# routes, so one round repairs on sign-off's parasitics and routes again
# only the nets that it touched.
read_signoff_parasitics $build/parasitics/route
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -skip_buffer_removal {*}$::routed_setup_options -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
puts "route: [detailed_route_num_drvs] violations left after repair"
check_antennas -report_file $build/reports/route_antennas.rpt

write_db  $build/5_route.odb
write_def $build/5_route.def
