# -----------------------------------------------------------------------------
# correlate.tcl
# Flow slack of listed endpoints on the final parasitics
# -----------------------------------------------------------------------------

# One corner a session, as sign-off times them. With both corners loaded,
# the port budgets take one reference register for both, which sign-off
# does not (run route-3).
source flow/$::env(LEVEL)/setup.tcl
if {[info exists ::env(BOTH_CORNERS)]} {
    set timing_corners {slow fast}
}
source flow/lib/libraries.tcl
source flow/lib/parasitics.tcl
# A metal change of the level names its own final folder
set final_dir $build/eco
if {[info exists ::env(FINAL_DIR)]} {
    set final_dir $::env(FINAL_DIR)
}
read_db $final_dir/final.odb

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
read_constraints $sdc
set_propagated_clock [all_clocks]
if {[info exists timing_corners]} {
    read_corner_spefs $final_dir/final_%s.spef
} else {
    read_spef $final_dir/final_$corner.spef
    read_constraints $sdc
    read_spef $final_dir/final_$corner.spef
}

# ---- Endpoints --------------------------------------------------------------

# Each line of the list names the side (max or min) and an endpoint pin. A
# pin that the database lacks ends the run.
set scenes [dict create max slow min fast]
set list   [open $::env(ENDPOINTS)]
set report [open $::env(REPORT) w]
foreach line [split [string trim [read $list]] "\n"] {
    lassign [split $line "\t"] side name
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "correlate: no pin $name"
    }
    if {[info exists timing_corners]} {
        set paths [find_timing_paths -path_delay $side -to $pin -scene [dict get $scenes $side]]
    } else {
        set paths [find_timing_paths -path_delay $side -to $pin]
    }
    if {![llength $paths]} {
        error "correlate: no $side path to $name"
    }
    puts $report [format "%s\t%s\t%.4f" $side $name [get_property [lindex $paths 0] slack]]
}
close $list
close $report
