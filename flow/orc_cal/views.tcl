# -----------------------------------------------------------------------------
# views.tcl
# Abstract and timing view of the placed partition
# -----------------------------------------------------------------------------

source flow/orc_cal/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/parasitics.tcl
read_db $build/3_place.odb

# The timing model counts an input's driving cell into every arc from it, and
# the top adds its own drivers, so the view is written without them.
set sdc_file [open $sdc]
set text     [read $sdc_file]
close $sdc_file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set sdc_view $build/views/orc_cal_undriven.sdc
file mkdir $build/views
set sdc_file [open $sdc_view w]
puts -nonewline $sdc_file $text
close $sdc_file
read_constraints $sdc_view

source $platform/setRC.tcl
corner_estimates
estimate_parasitics -placement

write_timing_model -library_name orc_cal $build/views/orc_cal_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/orc_cal.lef
}
