# -----------------------------------------------------------------------------
# setup.tcl
# Names, paths and floorplan settings of the top level
# -----------------------------------------------------------------------------

set block       orc_top
set build       $::env(BUILD_DIR)
set sdc         constraints/orc_top.sdc
set srams       {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                 RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set cal_views   $::env(CAL_VIEWS)
set block_lefs  [list $cal_views/orc_cal.lef]
set block_views [list $cal_views/orc_cal_%s.lib]

source flow/lib/outline.tcl
source flow/lib/constraints.tcl
source flow/lib/macros.tcl
source flow/lib/scan.tcl

file mkdir $build/reports

# Floorplan
set pair_channel       75.60
set pair_gap            7.56
set side_gap           10.08
set halo_x             10.08
set halo_y              7.56
set pin_table          flow/pins_west.csv

# Grid
set rail_width          0.44
set strap_width         2.00
set metal5_pitch       30.24
set top_strap_width     6.00

# Spare groups. Every row site lies within 300 um of a group's centre: the
# logic area west of the SRAM column (x 10.08 to 868.32, y 929.88 to
# 2,494.80) in 3 columns of 286.08 um and 6 rows of 260.82 um, worst 273 um;
# two groups in each of the five strips that run on to the east edge
# (x 868.32 to 1,663.20, 198.72 um either side of each), and one in the
# pocket above the occupancy images. Centres in microns:
set spare_reach       300
set spare_centres     {}
foreach y {1060.29 1321.11 1581.93 1842.75 2103.57 2364.39} {
    foreach x {153.12 439.20 725.28} {
        lappend spare_centres [list $x $y]
    }
}
foreach y {945.00 1324.89 1718.01 2182.95 2457.00} {
    foreach x {1067.04 1464.48} {
        lappend spare_centres [list $x $y]
    }
}
lappend spare_centres {1454.88 1126.44}

# Placement
set place_density       0.80
set max_wire_length   500
set signal_layers       Metal2-TopMetal1
set scan_chains        12

# Repair on extracted wires. Hold keeps the 0.057 ns that the worst hold
# end had at sign-off in run route-2.
set hold_margin         0.06

# The hold enable of the partition inputs, the registered isolation request
# of the clamps and the partition reset synchronizer must keep their values
# through a scan load with the rail down
set scan_plain         {u_iso.pass_late* u_iso.iso_open* u_iso.u_rst_sync.*}
