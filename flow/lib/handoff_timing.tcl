# -----------------------------------------------------------------------------
# handoff_timing.tcl
# Timing reports of one routed level, mode and corner
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/libraries.tcl
# A metal change of the level names its own final folder
set final_dir $build/eco
if {[info exists ::env(FINAL_DIR)]} {
    set final_dir $::env(FINAL_DIR)
}
read_db $final_dir/final.odb

set spef    $::env(SPEF)
set reports $::env(REPORT_DIR)
file mkdir $reports

# ---- Constraints ------------------------------------------------------------

# The SDC sets its port budgets from the mean clock arrival, which needs the
# propagated tree and the parasitics, so the SPEF is read before it. The
# port loads that it sets come after that read, and a reduced net keeps its
# old load until its parasitics are read again.
read_spef $spef
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

write_sdc -digits 4 $reports/${block}_${::SIGNOFF_MODE}_$corner.sdc
report_parasitic_annotation                      > $reports/annotation.rpt
check_setup -verbose                             > $reports/check_setup.rpt

# ---- Summary ----------------------------------------------------------------

report_worst_slack -max -digits 4                > $reports/summary.rpt
report_tns -max -digits 4                       >> $reports/summary.rpt
report_worst_slack -min -digits 4               >> $reports/summary.rpt
report_tns -min -digits 4                       >> $reports/summary.rpt

# The worst endpoint of each path group, and every violating endpoint
report_checks -path_delay max -group_path_count 1 -format end -digits 4 \
                                                 > $reports/groups.rpt
report_checks -path_delay min -group_path_count 1 -format end -digits 4 \
                                                >> $reports/groups.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end -digits 4 \
                                                 > $reports/violators.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end -digits 4 \
                                                >> $reports/violators.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                 > $reports/electrical.rpt

# ---- Worst paths ------------------------------------------------------------

report_checks -path_delay max -sort_by_slack -group_path_count 30 -format end -digits 4 \
                                                 > $reports/endpoints.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 30 -format end -digits 4 \
                                                >> $reports/endpoints.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4          > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4          > $reports/hold_paths.rpt

puts "handoff_timing: $level $::SIGNOFF_MODE $corner reported in $reports"
