# -----------------------------------------------------------------------------
# parasitics.tcl
# Wire estimates and extraction as sign-off reads them
# -----------------------------------------------------------------------------

# Sign-off times the slow corner with 12% more wire capacitance than the
# rules give and the fast corner with 12% less, resistance nominal.
set rc_factors [dict create slow 1.12 typ 1.0 fast 0.88]

# ---- Estimates --------------------------------------------------------------

# The platform's layer values are read from its own script and set again for
# each loaded corner with that corner's capacitance factor. A session with
# one corner takes the slow factor.
proc corner_estimates {} {
    global platform rc_factors timing_corners
    set file [open $platform/setRC.tcl]
    set lines [split [read $file] "\n"]
    close $file

    set corners [expr {[info exists timing_corners] ? $timing_corners : {slow}}]
    foreach line $lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line -> command]} continue
        set options [lrange [regexp -inline -all {\S+} $line] 1 end]
        set capacitance [lsearch -exact $options -capacitance]
        foreach corner $corners {
            set scaled $options
            if {$capacitance >= 0} {
                set value [lindex $options [expr {$capacitance + 1}]]
                set scaled [lreplace $options [expr {$capacitance + 1}] [expr {$capacitance + 1}] \
                    [expr {$value * [dict get $rc_factors $corner]}]]
            }
            if {[info exists timing_corners]} {
                $command {*}$scaled -corner $corner
            } else {
                $command {*}$scaled
            }
        }
    }
}

# ---- Extraction -------------------------------------------------------------

# The router's own extraction read up to 0.25 ns of setup apart from
# sign-off's on the same layout (run route-3), so the routed database is
# extracted by OpenROAD with the kit's rules exactly as sign-off does it, and
# each loaded corner reads its own SPEF.
proc read_signoff_parasitics {folder} {
    global block_lefs timing_corners
    file mkdir $folder
    write_def $folder/layout.def
    set lefs [expr {[info exists block_lefs] ? [join $block_lefs] : ""}]
    set status [catch {
        exec env LEVEL_DEF=$folder/layout.def BLOCK_LEFS=$lefs SPEF_DIR=$folder THREADS=1 \
            openroad -no_init -no_splash -exit scripts/flat_parasitics.tcl > $folder/extract.log 2>@1
    } message]
    file delete $folder/layout.def
    if {$status || ![file exists $folder/typ.spef]} {
        error "parasitics: extraction failed, see $folder/extract.log"
    }
    read_corner_spefs $folder/%s.spef
}

# The port budgets count from the mean clock arrival at the registers, which
# the constraints take from the timing they are read into, so they are read
# again on the new parasitics. A port load set by them reaches a net only
# when its parasitics are read after it.
proc read_corner_spefs {pattern} {
    global timing_corners sdc
    foreach corner $timing_corners {
        read_spef -corner $corner [format $pattern $corner]
    }
    read_constraints $sdc
    foreach corner $timing_corners {
        read_spef -corner $corner [format $pattern $corner]
    }
}

# ---- Margins ----------------------------------------------------------------

# Timed one corner a session on sign-off's parasitics, the router's timer read
# the 20 worst hold ends of func_cal within 0.008 ns of sign-off, and setup
# ends within 0.010 ns except those behind pmu_cal_iso (run route-3). There
# sign-off carries the worst slew of a gate's output into every path through
# it, and the router the slew of the path's own input, so the router read up
# to 0.061 ns more slack there. The repairs on extracted wires aim at the setup
# margin of 0.10 ns that the specification asks of sign-off, plus 0.07 ns
# for that difference.
set setup_aim          0.10
set correlation_margin 0.07
set setup_margin       [expr {$setup_aim + $correlation_margin}]
