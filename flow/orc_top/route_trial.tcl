# -----------------------------------------------------------------------------
# route_trial.tcl
# Rest of the top's route stage past its setup gate
# -----------------------------------------------------------------------------

source flow/orc_top/setup.tcl
set timing_corners {slow fast}
source flow/lib/libraries.tcl
source flow/lib/supplies.tcl
source flow/lib/stage_reports.tcl
source flow/lib/parasitics.tcl
read_db $build/5_1_global.odb
set ::clock_tree_built 1
read_constraints $sdc

source $platform/setRC.tcl
corner_estimates
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Everything from here on is written to the trial's own folder, never to the
# main flow's.
set build $::env(TRIAL_DIR)
file mkdir $build/reports

# ---- Global routes ----------------------------------------------------------

# The same figures as the route stage's own report, as a check that the
# trial starts from the routes at which the stage stopped
estimate_parasitics -global_routing
report_stage global

# ---- Rest of the route stage ------------------------------------------------

# The sections after the setup gate are run as the stage script writes them,
# so that the trial follows any change of the stage.
proc route_section {title next} {
    set file [open flow/orc_top/route.tcl]
    set text [read $file]
    close $file
    set first [string first "# ---- $title " $text]
    set last  [expr {$next eq "" ? [string length $text] : [string first "# ---- $next " $text]}]
    if {$first < 0 || $last < 0} {
        error "route_trial: no section $title before [expr {$next eq {} ? {the end} : $next}] in the route stage"
    }
    uplevel #0 [string range $text $first [expr {$last - 1}]]
}

route_section "Detailed route" "Repair on extracted wires"

# Routed, before the repair round
read_signoff_parasitics $build/parasitics/detailed
report_stage detailed

route_section "Repair on extracted wires" ""

# ---- Extracted timing -------------------------------------------------------

# The repair round ends with a new detailed route, so the layout is
# extracted again for its figures and for the class table.
read_signoff_parasitics $build/parasitics/final
report_stage routed
