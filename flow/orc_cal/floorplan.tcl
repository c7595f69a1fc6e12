# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, histogram column, pins and scan flops of the partition
# -----------------------------------------------------------------------------

source flow/orc_cal/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/netlist.tcl
source flow/lib/spares.tcl
read_constraints $sdc

# ---- Kept cells -------------------------------------------------------------

# The clock gates of orc_clock_gate stay the cell that the wrapper names.
foreach inst [insts_matching {[./]u_cell$} sg13g2_slgcp_1] {
    $inst setDoNotTouch 1
}

# ---- Outline ----------------------------------------------------------------

# The partition spans the top's core width along its south edge.
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $partition_width $partition_height] \
    -core_area [list $edge_margin_x $edge_margin_y \
                     [expr {$partition_width - $edge_margin_x}] \
                     [expr {$partition_height - $edge_margin_y}]]
source flow/lib/tracks.tcl

# ---- Histogram column -------------------------------------------------------

# Two face-to-face pairs stacked against the east edge, banks 0 and 1 south.
# The lower macro of each pair is flipped so that both put their pins on the
# shared channel.
lassign [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] bank0 bank1 bank2 bank3
set sram_width  [macro_width $bank0]
set sram_height [macro_height $bank0]
set column_x    [on_site [expr {$partition_width - $edge_margin_x - $sram_width}]]

set y $edge_margin_y
put_macro $bank0 $column_x $y MX
set y [expr {$y + $sram_height + $pair_channel}]
put_macro $bank1 $column_x $y R0
set y [expr {$y + $sram_height + $pair_gap}]
put_macro $bank2 $column_x $y MX
set y [expr {$y + $sram_height + $pair_channel}]
put_macro $bank3 $column_x $y R0

if {$y + $sram_height > $partition_height - $edge_margin_y} {
    error "floorplan: the histogram column is taller than the partition"
}
check_macros $build/reports/floorplan_macros.rpt

# Rows stop a halo short of each macro
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ---- Spare cells ------------------------------------------------------------

# The function is placed around the spare groups' boxes
spare_reserve $spare_centres

# ---- Pins -------------------------------------------------------------------

# Every signal pin stands on the north edge above the logic column, facing
# the clamps and input holds of the top.
set logic_east [expr {$column_x - $halo_x}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 10 \
    -exclude left:* -exclude right:* -exclude bottom:* \
    -exclude top:$logic_east-$partition_width

# ---- Scan flops -------------------------------------------------------------

scan_swap scan_en

write_db  $build/1_floorplan.odb
write_def $build/1_floorplan.def
