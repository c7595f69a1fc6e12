# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of both levels in one mode and corner
# -----------------------------------------------------------------------------

set corner  $::env(CORNER)
set reports $::env(REPORT_DIR)
set sdc     [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/orc_top.sdc"}]
set srams   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
             RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set block_views {}

file mkdir $reports

# ---- Netlists and parasitics ------------------------------------------------

# sta keeps its thread count command in its own namespace
if {[info commands set_thread_count] eq ""} {
    interp alias {} set_thread_count {} sta::set_thread_count
}
source flow/lib/libraries.tcl

read_verilog $::env(CAL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design orc_top

read_spef $::env(TOP_SPEF)
read_spef -path u_cal $::env(CAL_SPEF)

# ---- Constraints ------------------------------------------------------------

# The SDC takes its mode from SIGNOFF_MODE and sets its port budgets from the
# mean clock arrival, which needs the propagated tree and the parasitics.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's port loads come after the first read, and a reduced net keeps
# its old load until its parasitics are read again.
read_spef $::env(TOP_SPEF)
read_spef -path u_cal $::env(CAL_SPEF)

report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
check_setup -verbose                            > $reports/check_setup.rpt

# ---- Slack ------------------------------------------------------------------

report_worst_slack -max -digits 4                > $reports/summary.rpt
report_tns -max -digits 4                       >> $reports/summary.rpt
report_worst_slack -min -digits 4               >> $reports/summary.rpt
report_tns -min -digits 4                       >> $reports/summary.rpt

report_checks -path_delay max -sort_by_slack -group_path_count 50 -format end -digits 4 \
                                                 > $reports/endpoints.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 50 -format end -digits 4 \
                                                >> $reports/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4          > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4          > $reports/hold_paths.rpt

# ---- Partition boundary -----------------------------------------------------

# Paths into the partition pass its input pins, paths out of it its output
# pins. The clock pin carries no data and is left out.
set cal_inputs  {}
set cal_outputs {}
foreach pin [get_pins u_cal/*] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && [get_full_name $pin] ne "u_cal/clk"} {
        lappend cal_inputs $pin
    } elseif {$direction eq "output"} {
        lappend cal_outputs $pin
    }
}

foreach {side check} {max setup min hold} {
    foreach {way pins} [list into $cal_inputs out_of $cal_outputs] {
        report_checks -path_delay $side -through $pins -sort_by_slack -group_path_count 20 \
            -format end -digits 4        > $reports/boundary_${check}_${way}.rpt
        report_checks -path_delay $side -through $pins -group_path_count 3 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
                                        >> $reports/boundary_${check}_paths.rpt
    }
}

# ---- Memory reset -----------------------------------------------------------

# Sign-off leaves preset and clear arcs untimed. The memory reset asserts when
# the held flop of the core reset synchronizer falls, and reaches the always-on
# SRAMs' input pins through the reset tree and the RESET_B to Q arcs of the
# registers in front of them, so that path is timed here with those arcs
# enabled, and they are disabled again before the clock trees are read. The
# memory enable falls from the same flop at the same edge and holds the loss
# log's enable low, so setup is timed with it held at 0, which leaves that
# SRAM's other pins unchecked where the kit's views condition their checks on
# the enable. Hold is timed without it, since the write of that edge stands.
if {$::env(SIGNOFF_MODE) eq "func_cal"} {
    set sta_preset_clear_arcs_enabled 1
    set enable    [get_pins -quiet {u_core_rst_sync.g_memory.u_enable_mux.u_cell/X}]
    set held      [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" {u_core_rst_sync.g_memory.held$*}]
    set clears    [get_pins -quiet {*/RESET_B */SET_B}]
    set srams     [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_*" *]
    set sram_pins {}
    foreach pin [get_pins -quiet -of_objects $srams -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {A_CLK A_BIST_CLK}} {
            lappend sram_pins $pin
        }
    }

    set memory_file [open $reports/memory_reset.rpt w]
    puts $memory_file "enable_pins [llength $enable]"
    puts $memory_file "held_flops [llength $held]"
    puts $memory_file "srams [llength $srams]"
    puts $memory_file "sram_pins [llength $sram_pins]"
    foreach {side check} {max setup min hold} {
        if {$side eq "max" && [llength $enable] == 1} {
            set_case_analysis 0 $enable
        }
        set found {}
        if {[llength $held] && [llength $clears] && [llength $sram_pins]} {
            set found [find_timing_paths -from $held -through $clears -to $sram_pins -path_delay $side \
                           -group_path_count 1]
        }
        if {[llength $found] == 0} {
            puts $memory_file "$check none"
            continue
        }
        set path [lindex $found 0]
        puts $memory_file [format "%s %.4f %s" $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
        report_checks -from $held -through $clears -to $sram_pins -path_delay $side \
            -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 \
                                        >> $reports/memory_reset_paths.rpt
        report_checks -from $held -through $clears -to $sram_pins -path_delay $side \
            -sort_by_slack -group_path_count [llength $sram_pins] -format end -digits 4 \
                                         > $reports/memory_reset_${check}_ends.rpt
        if {$side eq "max" && [llength $enable] == 1} {
            unset_case_analysis $enable
        }
    }
    close $memory_file
    set sta_preset_clear_arcs_enabled 0
}

# ---- Clock trees ------------------------------------------------------------

# Insertion delays are read without the SDC's on-chip derates, so that they
# compare with the partition's timing view, which holds none.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

set tree_file [open $reports/clock_trees.rpt w]
puts $tree_file [join {kind clock_or_cell pin rise fall slew} "\t"]

# Register and SRAM clock pins by clock, then those that no clock reaches
set clocked [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        puts $tree_file [join [list sink [get_name $clock] [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
            [get_property $pin slew_max_rise]] "\t"]
        dict set clocked [get_full_name $pin] 1
    }
}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        puts $tree_file [join [list unclocked - [get_full_name $pin]] "\t"]
    }
}

# The partition's clock pin is hierarchical and has no arrival of its own, so
# it is read at the cells that it drives inside, one short wire further on.
set cal_clock [get_pins -quiet u_cal/clk]
if {$cal_clock ne ""} {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_cal/clk] -filter "direction == input"] {
        if {[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] eq ""} {
            continue
        }
        puts $tree_file [join [list entry - [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
            [get_property $pin slew_max_rise]] "\t"]
    }
}

# Cells of the gated branch, from the partition's clock pin back to its port.
# A cell with several inputs is followed through the one that carries a clock.
set net [expr {$cal_clock eq "" ? "" : [get_nets -quiet -of_objects $cal_clock]}]
for {set depth 0} {$net ne "" && $depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        break
    }
    set cell [get_cells -of_objects $driver]
    puts $tree_file [join [list branch [get_property $cell ref_name] [get_full_name $driver] \
        [get_property $driver arrival_max_rise] [get_property $driver arrival_max_fall] \
        [get_property $driver slew_max_rise]] "\t"]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set net ""
    foreach input $inputs {
        if {[llength $inputs] == 1 || [get_property $input clocks] ne ""} {
            set net [get_nets -quiet -of_objects $input]
        }
    }
}
foreach port [get_ports -quiet -of_objects $net] {
    puts $tree_file [join [list root - [get_full_name $port]] "\t"]
}
close $tree_file

puts "flat_timing: $::env(SIGNOFF_MODE) $corner reported in $reports"
