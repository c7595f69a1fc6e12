# -----------------------------------------------------------------------------
# abstract.tcl
# Abstract and timing view of the partition after its ECO
# -----------------------------------------------------------------------------

source flow/orc_cal/setup.tcl
source flow/lib/libraries.tcl
read_db $build/eco/final.odb

# The timing model counts an input's driving cell into every arc from it,
# and the top adds its own drivers, so the view is written without them.
set sdc_file [open $sdc]
set text     [read $sdc_file]
close $sdc_file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text

set abstract $build/abstract
file mkdir $abstract
set sdc_view $abstract/orc_cal_${corner}_undriven.sdc
set sdc_file [open $sdc_view w]
puts -nonewline $sdc_file $text
close $sdc_file

set ::clock_tree_built 1
read_constraints $sdc_view
set_propagated_clock [all_clocks]

read_spef $build/eco/final_$corner.spef

write_timing_model -library_name orc_cal $abstract/orc_cal_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract/orc_cal.lef
}
