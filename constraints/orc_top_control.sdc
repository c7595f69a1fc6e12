# -----------------------------------------------------------------------------
# orc_top_control.sdc
# Power control, reset and test port constraints
# -----------------------------------------------------------------------------

# Power controller ------------------------------------------------------------

set power_inputs  [get_ports {pmu_cal_iso pmu_cal_rst_n pmu_cal_ack}]
set power_outputs [get_ports pmu_cal_req]
set power_budget  [dict get $port_budget power]

set_input_delay  {*}$core_outside -max $power_budget $power_inputs
set_input_delay  {*}$core_outside -min 0.0           $power_inputs
set_output_delay {*}$core_outside -max $power_budget $power_outputs
set_output_delay {*}$core_outside -min 0.0           $power_outputs

# Resets ----------------------------------------------------------------------

# rst_n and presetn assert asynchronously and are released through a
# synchronizer in their own domain, or drive the reset pins directly in test
# mode. A zero delay on their own clock names the domain, their paths are
# bounded by one core period without clock latency, and hold is not checked
# because the ports follow no clock.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$apb_outside  0.0 [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# In shift and capture the synchronizers are bypassed and the resets reach
# every flop's reset pin through the whole reset tree. Capture runs at the
# functional periods, so a pattern may release a reset one core period ahead
# of the capture edge. In shift the core clock runs at the shift period.
if {$timing_mode eq "shift"} {
    set reset_bound $core_period
} else {
    set reset_bound $crossing_bound
}
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $reset_bound

# Scan ------------------------------------------------------------------------

# Chain 11 holds the APB clock's flops and every other chain the core clock's.
# The stitching script keeps the same split.
set apb_chains  {11}
set test_budget [dict get $port_budget test]

for {set chain 0} {$chain < 16} {incr chain} {
    set outside [expr {$chain in $apb_chains ? $apb_outside : $core_outside}]
    set chain_in  [get_ports "scan_in\[$chain\]"]
    set chain_out [get_ports "scan_out\[$chain\]"]
    set_input_delay  {*}$outside -max $test_budget $chain_in
    set_input_delay  {*}$outside -min 0.0          $chain_in
    set_output_delay {*}$outside -max $test_budget $chain_out
    set_output_delay {*}$outside -min 0.0          $chain_out
}

# The tester strobes the chains' last flops only in shift, where they are timed
# at 40 ns. In the other modes, the layout mode included, no functional data
# leaves through scan_out and its 10 ns budget exceeds the core period, so its
# setup paths are cut there. Hold stays checked, so the ports keep a constraint.
if {$timing_mode ne "shift"} {
    set_false_path -setup -to [get_ports scan_out*]
}

# The tester drives scan_in only in shift. In the other sign-off modes scan_en
# is held at 0, so every flop takes D and scan_in reaches no flop's output.
# Proof: sign-off's equiv check proves the next state of every register of
# the final netlist equal to the synthesized netlist's, with scan_en held at
# 0 and test_mode free. There scan_in reaches no register, and scan_in[15:12]
# only the partition's scan_in pins through their holds. The partition's own
# equiv check proves the same inside it against its synthesized netlist,
# which reads scan_in nowhere. The timer keeps the scan data arcs of the
# mux flops all the same, and the 10 ns budget exceeds the core period, so
# their setup paths are cut there. Hold stays checked, so the chains' first
# flops keep a constraint.
if {$timing_mode in {func_cal func_iso capture}} {
    set_false_path -setup -from [get_ports scan_in*]
}

# Static test controls --------------------------------------------------------

set test_controls [get_ports {test_mode scan_en}]

set_input_delay {*}$core_outside -max $test_budget $test_controls
set_input_delay {*}$core_outside -min 0.0          $test_controls
