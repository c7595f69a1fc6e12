# -----------------------------------------------------------------------------
# path_classes.tcl
# Worst path of each path class, one mode and corner
# -----------------------------------------------------------------------------

# The constraints set variables of their own in the global scope, so the
# session's mode and corner keep names apart from theirs.
set level          $::env(LEVEL)
set session_corner $::env(CORNER)
set session_mode   $::env(SIGNOFF_MODE)
source flow/$level/setup.tcl
set timing_corners [list $session_corner]
source flow/lib/libraries.tcl
source flow/lib/parasitics.tcl
read_db $::env(DB)

# ---- Parasitics and constraints ---------------------------------------------

# A database is timed on its extracted corner SPEF where SPEF names one (with
# %s for the corner), else on the estimates of its global routes. The port
# budgets follow the mean clock arrival, so the constraints are read again
# once the wires are known.
set ::SIGNOFF_MODE $session_mode
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set wires "extracted"
    read_corner_spefs $::env(SPEF)
} else {
    set wires "global routes"
    source $platform/setRC.tcl
    corner_estimates
    estimate_parasitics -global_routing
    read_constraints $sdc
    estimate_parasitics -global_routing
}

# The constraints as the session reads them, beside its report
write_sdc -digits 4 [file rootname $::env(REPORT)].sdc

# ---- Class helpers ----------------------------------------------------------

# Registers whose instance names match any of the patterns, SRAMs left out
proc registers {args} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} continue
        set name [get_full_name $cell]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

# Pins of the named direction on the instances that match
proc instance_pins {pattern direction} {
    get_pins -of_objects [get_cells $pattern] -filter "direction == $direction"
}

# ---- Classes ----------------------------------------------------------------

# Each class names its mode, corner, kind and objects. A class of kind max or
# min gives its worst setup or hold path, and one that finds no path is
# written as untimed. A class of kind ends gives every endpoint that its
# paths reach, each with its worst setup slack. One of kind arrival gives the
# range of late, derated arrivals of the rising clock edge at its pins, and
# one of kind constant the logic values that case analysis leaves on them.
# The objects are command words, evaluated in the global scope where the
# class file sets its names.
source $::env(CLASSES)

set report [open $::env(REPORT) w]
set index 0
foreach class $path_classes {
    lassign $class name class_mode class_corner kind objects
    incr index
    if {$class_mode ne $session_mode || $class_corner ne $session_corner} continue

    switch $kind {
        max - min {
            set paths [uplevel #0 "find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1 $objects"]
            if {![llength $paths]} {
                puts $report [join [list $index $name $session_mode $session_corner $kind untimed - -] "\t"]
                continue
            }
            set worst [lindex $paths 0]
            puts $report [join [list $index $name $session_mode $session_corner $kind \
                [format %.3f [get_property $worst slack]] \
                [get_full_name [get_property $worst startpoint]] \
                [get_full_name [get_property $worst endpoint]]] "\t"]
        }
        ends {
            set paths [uplevel #0 "find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
                -endpoint_path_count 1 $objects"]
            set ends [lmap path $paths {
                format "%s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]
            }]
            set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
            puts $report [join [list $index $name $session_mode $session_corner $kind $worst "[llength $paths] ends" \
                [join $ends "; "]] "\t"]
        }
        arrival {
            set times [lmap pin [uplevel #0 "concat $objects"] { get_property $pin arrival_max_rise }]
            puts $report [join [list $index $name $session_mode $session_corner $kind \
                [format "%.3f-%.3f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]] \
                "[llength $times] pins" -] "\t"]
        }
        constant {
            set values {}
            set pins [uplevel #0 "concat $objects"]
            foreach pin $pins {
                with_output_to_variable text { report_constant $pin }
                if {![regexp -line {^\S+\s+([01X])(\s|$)} [string trim $text] -> value]} {
                    error "path_classes: no logic value for [get_full_name $pin] in: $text"
                }
                dict incr values $value
            }
            puts $report [join [list $index $name $session_mode $session_corner $kind \
                [join [lmap {value count} $values { string cat $value " on " $count }] ", "] \
                "[llength $pins] pins" -] "\t"]
        }
        default {
            error "path_classes: class $name has an unknown kind $kind"
        }
    }
}
close $report
puts "path_classes: $level $session_mode $session_corner on the $wires, [llength $path_classes] classes listed"
