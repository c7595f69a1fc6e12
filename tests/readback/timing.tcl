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
set ports {}
foreach object [get_ports *] {
    if {[get_property $object direction] in {input output}} {
        lappend ports [get_full_name $object]
    }
}
set file [open $table w]
foreach port [lsort -dictionary $ports] {
    set object    [get_ports $port]
    set direction [get_property $object direction]
    set constant  [sta::pin_sim_logic_value [sta::find_pin $port]]
    if {$port in {clk pclk}} {
        set kind clock
        set text ""
    } elseif {$constant ne "X"} {
        set kind constant
        set text $constant
    } else {
        set kind [expr {$direction eq "input" ? "required" : "arrival"}]
        with_output_to_variable text [list report_$kind -digits 4 $object]
    }
    puts $file [join [list $port $direction $kind [string map {"\n" " | "} [string trim $text]]] "\t"]
}
close $file
puts "readback: $side $corner ports written to $table"
