# -----------------------------------------------------------------------------
# clock.tcl
# Clock tree and timing repair of the partition
# -----------------------------------------------------------------------------

source flow/orc_cal/setup.tcl
set timing_corners {slow fast}
source flow/lib/libraries.tcl
source flow/lib/parasitics.tcl
source flow/lib/supplies.tcl
source flow/lib/stage_reports.tcl
read_db $build/3_place.odb
read_constraints $sdc

source $platform/setRC.tcl
corner_estimates
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---- Port buffers -----------------------------------------------------------

# Every port that switches must meet a buffer, and placement left some
# joined straight to logic. Setup repair may take no buffer out from here
# on, or the buffers of ports on late paths go again.
buffer_ports

# ---- Clock tree -------------------------------------------------------------

# The spare gates stay sinks of the tree here. The spare flops take their
# reset from the rst_n port, so sign-off holds their clock to the port
# registers' mean arrival, and a gate put on a leaf after the tree was built
# clocked them 0.6 ns early (run route-17).
#
# The kit's fanout limit of 8 holds on clock nets too. A tree of buffers
# alone, 800 um apart, has 5 to 6 levels here where inverters at 400 um took
# 10 to 12, for the same latency. Leaves start from buf_2, which drives 8
# register pins, and the tree draws a third less than one with buf_8 leaves.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 800 {*}$::clock_tree_limits \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer sg13g2_buf_2

# ---- Leaf sizes -------------------------------------------------------------

# Leaves start from the smallest buffer. One whose register pins see more
# than 0.12 ns of slew at the slow corner goes a size up, because sign-off
# holds clock pins to 0.15 ns at typical and routing adds to the estimate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach leaf [get_cells -filter "ref_name == sg13g2_buf_2" clkbuf_leaf_*] {
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $leaf]/X]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst > 0.12} {
        replace_cell [get_full_name $leaf] sg13g2_buf_4
    }
}

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints $sdc

# ---- Repair -----------------------------------------------------------------

# Both corners are loaded, so setup is repaired at the slow one and hold at
# the fast one in one pass. The SRAM inputs want up to 1 ns of hold, so hold
# is repaired with a margin of 0.1 ns against the wires still to come.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose -report_file_name $build/reports/clock_legality.rpt

global_connect
check_supplies {VDD_CAL VSS} $build/reports/clock_supplies.rpt

# ---- Timing -----------------------------------------------------------------

estimate_parasitics -placement
report_stage clock

write_db  $build/4_clock.odb
write_def $build/4_clock.def
