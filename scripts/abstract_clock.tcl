# -----------------------------------------------------------------------------
# abstract_clock.tcl
# Partition clock pin as the top's abstract timing sees it
# -----------------------------------------------------------------------------

set corner  $::env(CORNER)
set reports $::env(REPORT_DIR)
set sdc     [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/orc_top.sdc"}]
set srams   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
             RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set block_views [list $::env(CAL_VIEWS)/orc_cal_%s.lib]

file mkdir $reports

# ---- Netlist and parasitics -------------------------------------------------

if {[info commands set_thread_count] eq ""} {
    interp alias {} set_thread_count {} sta::set_thread_count
}
source flow/lib/libraries.tcl

read_verilog $::env(TOP_NETLIST)
link_design orc_top
read_spef $::env(TOP_SPEF)

# ---- Constraints ------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(TOP_SPEF)

# Latency without the SDC's on-chip derates, as in the flat session
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# ---- Partition clock pin ----------------------------------------------------

set pin_file [open $reports/abstract_clock.rpt w]
puts $pin_file [join {kind clock_or_cell pin rise fall slew} "\t"]
foreach pin [get_pins -quiet u_cal/clk] {
    puts $pin_file [join [list pin - [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
        [get_property $pin slew_max_rise]] "\t"]
}
close $pin_file

report_clock_latency -include_internal_latency -digits 4 > $reports/abstract_latency.rpt

puts "abstract_clock: $::env(SIGNOFF_MODE) $corner reported in $reports"
