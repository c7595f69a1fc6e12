# -----------------------------------------------------------------------------
# clock.tcl
# Clock trees and timing repair of the top level
# -----------------------------------------------------------------------------

source flow/orc_top/setup.tcl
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
# on, since it took out the buffer of s_pix_tuser, which is on a late path.
buffer_ports

# ---- Clock trees ------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too. The partition's clock
# pin, behind the clock gate in u_iso, is a sink whose latency its timing
# view gives, and the core clock's tree is balanced against it.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.3

set ::clock_tree_built 1
read_constraints $sdc

# ---- Repair -----------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose -report_file_name $build/reports/clock_legality.rpt

global_connect
check_supplies {VDD VSS VDD_CAL} $build/reports/clock_supplies.rpt

# ---- Timing -----------------------------------------------------------------

estimate_parasitics -placement
report_stage clock

write_db  $build/4_clock.odb
write_def $build/4_clock.def
