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

# The kit's fanout limit of 8 holds on clock nets too. Buffers 200 um apart
# gave 16 levels and 1.6 ns of latency here, against 8 levels and 1.4 ns
# at 400 um, for 20 ps less skew.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.3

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
