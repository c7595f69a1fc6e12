# -----------------------------------------------------------------------------
# orc_cal.sdc
# Calibration partition timing constraints for every mode
# -----------------------------------------------------------------------------

# Mode ------------------------------------------------------------------------

# Sign-off names the mode. Without one the layout mode applies, which leaves
# the test controls free so that repair sees all of their paths.
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} else {
    set timing_mode layout
}

#              test_mode  scan_en
set mode_table {
    func       0          0
    shift      1          1
    capture    1          0
    layout     free       free
}

set mode_cases {}
foreach {mode test scan} $mode_table {
    dict set mode_cases $mode [list test_mode $test scan_en $scan]
}
if {![dict exists $mode_cases $timing_mode]} {
    error "orc_cal.sdc: unknown mode $timing_mode"
}

# Speed grade -----------------------------------------------------------------

# One layout is signed off at two grades, which differ in the functional core
# period alone. Sign-off names the grade in its modes' variables and the flow
# in its environment. Without one the standard grade applies.
if {[info exists ::SPEED_GRADE]} {
    set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
} else {
    set speed_grade 115
}

#   MHz   ns
set grade_periods {
    115   8.695
    125   8.000
}
if {![dict exists $grade_periods $speed_grade]} {
    error "orc_cal.sdc: unknown speed grade $speed_grade"
}
set functional_period [dict get $grade_periods $speed_grade]

# Clock -----------------------------------------------------------------------

if {$timing_mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period $functional_period
}

create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation -----------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Test controls ---------------------------------------------------------------

# Each mode holds the test controls at the values of the mode table, as the
# top level does through the input holds.
foreach {port value} [dict get $mode_cases $timing_mode] {
    if {$value ne "free"} {
        set_case_analysis $value [get_ports $port]
    }
}

# Drivers and loads -----------------------------------------------------------

# The inputs come from the input holds (sg13g2_and2_1) in the always-on
# channel, the reset from a mux of like strength beside them, and every output
# drives one clamp input there.
set boundary_inputs [delete_from_list [all_inputs] [get_ports clk]]

set_driving_cell -lib_cell sg13g2_buf_4  -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_and2_1 -pin X $boundary_inputs
set_load 0.010 [all_outputs]

# Boundary budgets ------------------------------------------------------------

# An input is launched by an always-on flop, crosses up to 2 mm of the top
# with repeaters and passes its hold gate: about 0.33 + 1.0 + 0.2 ns at the
# slow corner, 1.6 ns with the late derate, and 2.6 ns with room for skew
# between the gated and the free clock. An output passes its clamp, the same
# distance and an OR of the bus responses before a flop's setup, about 0.5 ns
# more. The partition is left 70% of the period from its inputs and 65% to
# its outputs.
if {[info commands at_mean_arrival] eq ""} {
    source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}

set input_share  0.30
set output_share 0.35
set outside      [at_mean_arrival clk]

set_input_delay  {*}$outside -max [expr {$input_share * $core_period}]  $boundary_inputs
set_input_delay  {*}$outside -min 0.0                                   $boundary_inputs
set_output_delay {*}$outside -max [expr {$output_share * $core_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0                                   [all_outputs]

# Reset -----------------------------------------------------------------------

# In capture the tester's reset crosses the top from rst_n to this pin and
# then the partition's reset tree, within one core period of the port. The
# partition takes half of the period for its part, from its pin to the last
# reset pin, counted like its input budgets from its mean clock arrival, and
# the top keeps the other half. The layout mode repairs for it too.
if {$timing_mode in {capture layout}} {
    set reset_share 0.5
    set_input_delay {*}$outside -max [expr {(1.0 - $reset_share) * $core_period}] [get_ports rst_n]
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
}
