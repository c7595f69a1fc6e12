# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, partition, SRAM column, bands, pins and scan flops
# -----------------------------------------------------------------------------

source flow/orc_top/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/netlist.tcl
source flow/lib/spares.tcl
read_constraints $sdc

# ---- Kept cells -------------------------------------------------------------

# The clamps and input holds of orc_clamp and the clock gates of
# orc_clock_gate stay the cells that the wrappers name, so that no repair
# resizes an isolation cell or a gate on the clock.
foreach master {sg13g2_and2_1 sg13g2_slgcp_1} {
    foreach inst [insts_matching {[./]u_cell$} $master] {
        $inst setDoNotTouch 1
    }
}

# Both tie cells of each revision bit stay, the idle one with its output
# open, for a metal change to move the bit to.
foreach inst [insts_matching {[./]u_revision[./]u_bit\d+_(high|low)$}] {
    $inst setDoNotTouch 1
}

# ---- Outline ----------------------------------------------------------------

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] \
                     [expr {$die_height - $core_margin_y}]]
source flow/lib/tracks.tcl

set core_east  [expr {$die_width - $core_margin_x}]
set core_north [expr {$die_height - $core_margin_y}]

# ---- Partition --------------------------------------------------------------

# The partition spans the core width along the south edge, its pins facing
# the clamp band above it.
set partition [macro_named u_cal]
put_macro $partition $core_margin_x $core_margin_y R0
set partition_top [expr {$core_margin_y + [macro_height $partition]}]

# ---- SRAM column ------------------------------------------------------------

# The occupancy images and the loss log stand side by side at the foot of
# the column, pins facing the clamp band, the loss log nearer the move pins.
set images [macro_named u_occ]
set log    [macro_named u_log]
set y      [expr {$partition_top + $clamp_band}]
set occ_x  [on_site [expr {$core_east - [macro_width $images]}]]
set log_x  [on_site [expr {$occ_x - $side_gap - [macro_width $log]}]]
put_macro $images $occ_x $y R0
put_macro $log    $log_x $y R0
set y [expr {$y + max([macro_height $images], [macro_height $log]) + $pair_gap}]

# Face-to-face pairs above, south to north. The lower macro of each pair is
# flipped so that both put their pins on the shared channel.
foreach {south north} {u_tgt u_thr  u_wt3 u_wt2  u_wt1 u_wt0} {
    set lower [macro_named $south]
    set upper [macro_named $north]
    set x [on_site [expr {$core_east - [macro_width $lower]}]]
    put_macro $lower $x $y MX
    set y [expr {$y + [macro_height $lower] + $pair_channel}]
    put_macro $upper $x $y R0
    set y [expr {$y + [macro_height $upper] + $pair_gap}]
}

if {$y - $pair_gap > $core_north - $apb_band} {
    error "floorplan: the SRAM column reaches into the APB band"
}
check_macros $build/reports/floorplan_macros.rpt

# Rows stop a halo short of each macro and of the partition
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ---- Bands ------------------------------------------------------------------

# The APB bridge keeps to a band along the north edge under its pins, and
# the clamps and input holds of the partition (orc_clamp cells in u_iso) to
# the band above the partition. The register file's core side is left to
# follow its loads: it reads every unit and the partition's clamps, and held
# in the north band it put two crossings of the block on each path from
# pmu_cal_iso through the clamps.
guide_region apb_band \
    [list $core_margin_x [expr {$core_north - $apb_band}] $core_east $core_north] \
    [insts_matching {^u_apb[./]u_bridge[./]}]
guide_region clamp_band \
    [list $core_margin_x [expr {$partition_top + $halo_y}] \
          [expr {$log_x - $halo_x}] [expr {$partition_top + $clamp_band}]] \
    [insts_matching {^u_iso[./].*[./]u_cell$} sg13g2_and2_1]

# ---- Spare cells ------------------------------------------------------------

# The function is placed around the spare groups' boxes
spare_reserve $spare_centres

# ---- Pins -------------------------------------------------------------------

# The streams enter on the west edge at the offsets of the pin table, and
# every other pin stands on the north edge.
suppress_message PPL 70
set table [open $pin_table]
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "group,*" $line]} continue
    lassign [split $line ,] group pin layer y
    place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
}
close $table

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 20 \
    -exclude left:* -exclude right:* -exclude bottom:*

# ---- Scan flops -------------------------------------------------------------

scan_swap scan_en

write_db  $build/1_floorplan.odb
write_def $build/1_floorplan.def
