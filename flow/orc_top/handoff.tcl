# -----------------------------------------------------------------------------
# handoff.tcl
# Abstract and timing view of the routed top
# -----------------------------------------------------------------------------

source flow/orc_top/setup.tcl
source flow/lib/libraries.tcl
# A metal change of the level names its own final folder
set final_dir $build/eco
if {[info exists ::env(FINAL_DIR)]} {
    set final_dir $::env(FINAL_DIR)
}
read_db $final_dir/final.odb

# The chip's timing model is func_cal, which leaves pmu_cal_iso free, so the
# arcs through the clamp enable and those of the open clamps are both in it.
# It is written without the port drivers, which the chip's own cells replace.
# The top's SDC sources its interface files from its own folder, so each is
# copied beside it.
set ::SIGNOFF_MODE func_cal
set views $::env(VIEWS_DIR)
set undriven $views/sdc_$corner
file mkdir $undriven
foreach source [glob [file dirname $sdc]/orc_top*.sdc] {
    set sdc_file [open $source]
    set text     [read $sdc_file]
    close $sdc_file
    regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    set sdc_file [open $undriven/[file tail $source] w]
    puts -nonewline $sdc_file $text
    close $sdc_file
}
set sdc_view $undriven/[file tail $sdc]

set ::clock_tree_built 1
read_constraints $sdc_view
set_propagated_clock [all_clocks]

read_spef $::env(SPEF)

write_timing_model -library_name orc_top $views/orc_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/orc_top.lef
}
