# -----------------------------------------------------------------------------
# setup.tcl
# Names, paths and floorplan settings of the partition
# -----------------------------------------------------------------------------

set block       orc_cal
set build       $::env(BUILD_DIR)
set sdc         constraints/orc_cal.sdc
set srams       {RM_IHPSG13_1P_512x64_c2_bm_bist}
set block_lefs  {}
set block_views {}

source flow/lib/outline.tcl
source flow/lib/constraints.tcl
source flow/lib/macros.tcl
source flow/lib/scan.tcl

file mkdir $build/reports

# Floorplan
set partition_width   [expr {$die_width - 2 * $core_margin_x}]
set edge_margin_x       4.80
set edge_margin_y       3.78
set pair_channel       60.48
set pair_gap            7.56
set halo_x             10.08
set halo_y              7.56

# Grid
set rail_width          0.44
set strap_width         2.00
set metal4_pitch       50.40
set metal5_pitch       30.24

# Spare groups. Every row site lies within 300 um of a group's centre: the
# logic area west of the SRAM column (x 4.80 to 853.44, y 3.78 to 903.42) in
# 3 columns of 282.88 um and 3 rows of 299.88 um, worst 291 um, and two
# groups in each of the two channels that run on to the east edge (x 853.44
# to 1,648.32, 198.72 um either side of each). Centres in microns:
set spare_reach       300
set spare_centres     {}
foreach y {153.72 453.60 753.48} {
    foreach x {146.24 429.12 712.00} {
        lappend spare_centres [list $x $y]
    }
}
foreach y {224.91 674.73} {
    foreach x {1052.16 1449.60} {
        lappend spare_centres [list $x $y]
    }
}

# Placement
set place_density       0.60
set signal_layers       Metal2-Metal5
set scan_chains         4

# Repair on extracted wires. Hold keeps the 0.080 ns that the worst hold
# end had at sign-off in run route-1.
set hold_margin         0.085
