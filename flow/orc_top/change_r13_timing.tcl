# -----------------------------------------------------------------------------
# change_r13_timing.tcl
# Change's new paths in one mode and corner
# -----------------------------------------------------------------------------

source flow/orc_top/setup.tcl
source flow/lib/libraries.tcl

set change $::env(CHANGE_DIR)
read_db $change/final.odb

set spef    $change/final_$corner.spef
set reports $change/timing/$::env(SIGNOFF_MODE)/$corner
file mkdir $reports

# ---- Constraints ------------------------------------------------------------

# As in the hand-off reports: the parasitics before the SDC, whose port
# budgets follow the propagated tree, and again after its port loads.
read_spef $spef
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# ---- Whole level ------------------------------------------------------------

report_worst_slack -max -digits 4                > $reports/summary.rpt
report_worst_slack -min -digits 4               >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                 > $reports/electrical.rpt

# ---- The change's ends ------------------------------------------------------

# The flag's data and scan inputs, status bit 18, and the scan input of the
# flop that now follows the flag on its chain
set ends [list spare_g03_flop0/D spare_g03_flop0/SCD {u_mlw.word_low\[18\]$_DFF_PP0_/D} \
    {u_mlw.u_queue.g_row\[0\].slot\[58\]$_DFF_P_/SCD}]
set file [open $reports/ends.rpt w]
puts $file [format "%-48s %10s %10s" end setup hold]
foreach end $ends {
    set pin [get_pins $end]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts $file [format "%-48s %10.4f %10.4f" $end $setup $hold]
}
close $file

file delete $reports/paths.rpt
foreach end $ends {
    report_checks -to $end -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
        -digits 4 >> $reports/paths.rpt
    report_checks -to $end -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
        -digits 4 >> $reports/paths.rpt
}
foreach net {u_cmp.thr_we r13_thr_write} {
    report_checks -through [get_nets $net] -path_delay max -digits 4 >> $reports/paths.rpt
    report_checks -through [get_nets $net] -path_delay min -digits 4 >> $reports/paths.rpt
}
puts [exec cat $reports/summary.rpt $reports/ends.rpt]
