# -----------------------------------------------------------------------------
# orc_top.sdc
# Top-level timing constraints for every mode
# -----------------------------------------------------------------------------

# Mode ------------------------------------------------------------------------

# Sign-off names the mode. Without one the layout mode applies. It holds
# test_mode at 0 and leaves scan_en and the power controls free, so that
# repair sees the functional, shift and clamp paths at the core period. The
# test-mode reset bypass is judged in sign-off's shift and capture modes.
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} else {
    set timing_mode layout
}

#              test_mode  scan_en  pmu_cal_iso
set mode_table {
    func_cal   0          0        free
    func_iso   0          0        1
    shift      1          1        free
    capture    1          0        0
    layout     0          free     free
}

set mode_cases {}
foreach {mode test scan isolation} $mode_table {
    dict set mode_cases $mode [list test_mode $test scan_en $scan pmu_cal_iso $isolation]
}
if {![dict exists $mode_cases $timing_mode]} {
    error "orc_top.sdc: unknown mode $timing_mode"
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
    error "orc_top.sdc: unknown speed grade $speed_grade"
}
set functional_period [dict get $grade_periods $speed_grade]

# Clocks ----------------------------------------------------------------------

if {$timing_mode eq "shift"} {
    set core_period 40.0
    set apb_period  40.0
} else {
    set core_period $functional_period
    set apb_period  20.0
}

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 0.26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# Paths between the two clocks are bounded by the functional core period in
# every mode, and those from the asynchronous resets in every mode but shift.
set crossing_bound $functional_period

# On-chip variation -----------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Test and power controls -----------------------------------------------------

# Each mode holds its test controls, and func_iso and capture the isolation
# request, at the values of the mode table. pmu_cal_iso stays free in func_cal
# and shift, so that its paths into the power state registers, and in shift
# through the clamp enable, are timed against its budget.
foreach {port value} [dict get $mode_cases $timing_mode] {
    if {$value ne "free"} {
        set_case_analysis $value [get_ports $port]
    }
}

# In function mode the clamps take pmu_cal_iso through the isolation flop of
# u_iso, where a constant on the port stops. func_iso therefore holds that
# flop's output at isolated as well, so that the clamped paths are timed closed.
if {$timing_mode eq "func_iso"} {
    set isolation_flop [get_pins {u_iso.iso_open*/Q}]
    if {[llength $isolation_flop] != 1} {
        error "orc_top.sdc: the isolation flop of u_iso is not found"
    }
    set_case_analysis 0 $isolation_flop
}

# Drivers and loads -----------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets ----------------------------------------------------------------

if {[info commands at_mean_arrival] eq ""} {
    source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}

#       interface  ns
set port_budget {
    pixel          3.5
    move           3.9
    apb           10.0
    power          4.4
    test          10.0
}

# Every port takes the test budget in shift, where both clocks run at 40 ns.
# The layout mode runs the scan ports at the core period, so they take the
# share that the test budget has of the shift period instead.
if {$timing_mode eq "shift"} {
    dict for {interface budget} $port_budget {
        dict set port_budget $interface 10.0
    }
} elseif {$timing_mode eq "layout"} {
    dict set port_budget test [expr {$core_period * 10.0 / 40.0}]
}

set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

set here [file dirname [info script]]
source [file join $here orc_top_streams.sdc]
source [file join $here orc_top_apb.sdc]
source [file join $here orc_top_control.sdc]
