# -----------------------------------------------------------------------------
# timing.tcl
# Port timing of orc_top from its layout or its Liberty
# -----------------------------------------------------------------------------

set side    $::env(SIDE)
set corner  $::env(CORNER)
set table   $::env(PORT_TABLE)
set sdc_dir $::env(SDC_DIR)

# sta keeps its thread count command in its own namespace
if {[info commands set_thread_count] eq ""} {
    interp alias {} set_thread_count {} sta::set_thread_count
}

# ---- Design -----------------------------------------------------------------

if {$side eq "block"} {
    set srams       {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                     RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
    set block_views [list $::env(CAL_VIEWS)/orc_cal_%s.lib]
    source flow/lib/libraries.tcl
    if {[info exists ::env(DATABASE)]} {
        read_db $::env(DATABASE)
    } else {
        read_verilog $::env(NETLIST)
        link_design orc_top
    }
} else {
    set srams       {}
    set block_views [list $::env(LIB_DIR)/orc_top_%s.lib]
    source flow/lib/libraries.tcl
    read_verilog tests/readback/orc_readback.v
    link_design orc_readback
}

# ---- Constraints ------------------------------------------------------------

# Both sides read the hand-off's undriven SDC in the mode it was written in.
# The port delays are left on the ideal clock edge, because the block's
# mean-arrival reference register has no counterpart in the wrapper.
set ::SIGNOFF_MODE func_cal
read_sdc $sdc_dir/orc_top.sdc
set_propagated_clock [all_clocks]

# A Liberty setup arc counts from the clock pin, so it cannot carry a
# max_delay that leaves out the clock latency inside the block. The resets are
# compared as plain clocked inputs, and their removal stays cut as in the SDC.
unset_path_exceptions -setup -from [get_ports {rst_n presetn}]

if {$side eq "block"} {
    read_spef $::env(SPEF)
    report_parasitic_annotation

    # The spare cells leave their outputs open and the idle revision ties
    # drive nets without loads, and the report counts those drivers as
    # unannotated.
    set open 0
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            incr open
        } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                  && [llength [get_ports -quiet -of_objects $net]] == 0} {
            incr open
        }
    }
    puts "readback: $open open outputs"
}

# ---- Port figures -----------------------------------------------------------

# The first timing update warns here, not inside a captured report
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Arrival at each output and required time at each input, by launching clock
# edge, as min:max in ns. A port that the mode holds constant shows its value.
set rows   [dict create]
set inputs {}
foreach object [get_ports *] {
    set port      [get_full_name $object]
    set direction [get_property $object direction]
    if {$direction ni {input output}} {
        continue
    }
    set constant [sta::pin_sim_logic_value [sta::find_pin $port]]
    if {$port in {clk pclk}} {
        dict set rows $port [list $direction clock ""]
    } elseif {$constant ne "X"} {
        dict set rows $port [list $direction constant $constant]
    } elseif {$direction eq "output"} {
        with_output_to_variable text [list report_arrival -digits 4 $object]
        dict set rows $port [list $direction arrival $text]
    } else {
        lappend inputs $port
    }
}

# A Liberty arc of one input cannot carry the slews of the other inputs,
# although the late slew of a gate that they share (the APB address decode,
# for one) is the worst of its inputs'. The timing model takes the arcs of
# each input with every other input at the slew limit of its table, so the
# block's inputs are timed so too, one at a time, and its outputs before,
# with all inputs at 0. The limits are read from the Liberty under test.
if {$side eq "block"} {
    set liberty_file [open $::env(LIB_DIR)/orc_top_$corner.lib]
    set liberty      [read $liberty_file]
    close $liberty_file
    set pin_pattern  {pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*input\s*;[^\}]*?max_transition\s*:\s*([0-9.]+)\s*;}
    set slew_limits  [dict create]
    foreach {match pin limit} [regexp -all -inline $pin_pattern $liberty] {
        dict set slew_limits $pin $limit
    }
    foreach port $inputs {
        if {![dict exists $slew_limits $port]} {
            error "readback: no max_transition of input $port in the Liberty"
        }
        set_input_transition -max [dict get $slew_limits $port] [get_ports $port]
    }
    puts "readback: [llength $inputs] inputs timed with the others at their slew limit"
}
foreach port $inputs {
    set object [get_ports $port]
    if {$side eq "block"} {
        set_input_transition -max 0 $object
    }
    with_output_to_variable text [list report_required -digits 4 $object]
    if {$side eq "block"} {
        set_input_transition -max [dict get $slew_limits $port] $object
    }
    dict set rows $port [list input required $text]
}

set file [open $table w]
foreach port [lsort -dictionary [dict keys $rows]] {
    lassign [dict get $rows $port] direction kind text
    puts $file [join [list $port $direction $kind [string map {"\n" " | "} [string trim $text]]] "\t"]
}
close $file
puts "readback: $side $corner ports written to $table"
