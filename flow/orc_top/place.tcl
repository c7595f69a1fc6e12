# -----------------------------------------------------------------------------
# place.tcl
# Global placement, scan chains and repair of the top level
# -----------------------------------------------------------------------------

source flow/orc_top/setup.tcl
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

scan_stitch {clk pclk} $scan_chains $build/reports/scan_chains.rpt
global_placement -incremental -density $place_density

# The spares go into their boxes once the chains are stitched without them,
# and the scan enable tree, the reset repair and the clock tree that follow
# count them as loads.
spare_insert $spare_centres clk scan_en

# The revision ties stand beside the APB read logic that they feed
revision_place {[./]u_revision[./]u_bit(\d+)_(high|low)$}

# The scan enable reaches every scan flop. Repair alone left it as chains of
# small buffers 23 deep (run route-5), so it gets a tree by place first.
port_tree scan_en 8 sg13g2_buf_1 sg13g2_buf_4

# ---- Repair -----------------------------------------------------------------

# The kept clamps of the partition's scan outputs can't be sized, so each
# gets a buffer to drive the wire to its port on the north edge. The clamp
# is let go only while the buffer goes in.
foreach inst [insts_matching {^u_iso[./].*[./]u_cell$} sg13g2_and2_1] {
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getBTerms]]} {
        $inst setDoNotTouch 0
        insert_buffer -net [get_nets -of_objects [get_ports [[lindex [$net getBTerms] 0] getName]]] \
            -buffer_cell sg13g2_buf_4 -buffer_name port_buffer -net_name port_net
        $inst setDoNotTouch 1
    }
}

# The weights cross from the bank column to the multipliers west of it,
# about 1 mm, and placement left such nets on one weak driver (0.96 ns in
# one stage at sign-off in run route-2), so long wires get repeaters here.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Repair gives each tied SRAM pin its own tie cell, about 1,000 in all
# (run route-5), though the BIST pins of neighbouring bits lie 5.6 um apart.
share_macro_ties 8 50

# Sizing and rebuilt logic first: with buffering allowed from the start,
# setup repair strung about 5,000 buffers through the front-end sums and
# weights, and after a pass without buffers about 1,300 were left
# (run route-6).
repair_timing -setup -skip_buffering
repair_timing -setup

# Setup repair sizes cells up on paths that met as well. Slack above the
# margin goes back to power before the clock tree, keeping 0.3 ns for its
# skew (0.29 ns in run route-5).
repair_timing -recover_power 100 -setup_margin 0.30

detailed_placement
check_placement -verbose -report_file_name $build/reports/place_legality.rpt
check_macros $build/reports/place_macros.rpt

global_connect
spare_write_map $build/reports/spare_map.tsv
check_supplies {VDD VSS VDD_CAL} $build/reports/place_supplies.rpt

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
