# -----------------------------------------------------------------------------
# synth.tcl
# gatesyn script for orc_cal and orc_top
# -----------------------------------------------------------------------------

lassign $argv level out_dir netlist fit_lanes

if {$level ni {orc_cal orc_top} || $netlist eq ""} {
    error "synth.tcl: give orc_cal or orc_top, the report folder and the netlist"
}
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Libraries -------------------------------------------------------------------

# Standard cells first, since the first library sets the units; the slow
# Liberty of each SRAM the level holds comes last.
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner   slow_1p08V_125C
set stdcells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib

set macros(orc_cal) {RM_IHPSG13_1P_512x64_c2_bm_bist}
set macros(orc_top) {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                     RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

read_liberty $stdcells
foreach macro $macros($level) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# The technology LEF gives the wire estimate; without it the library's wire
# load model more than doubles the load on a block of this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Sources ---------------------------------------------------------------------

set sources {}
set list [open rtl/files.f]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} continue
    lappend sources $line
}
close $list

# The top takes the partition as a hardened block, so orc_cal stays a box
# whose pins the equivalence check compares.
if {$level eq "orc_top"} {
    read_rtl -top orc_top -blackbox orc_cal $sources
} elseif {$fit_lanes ne ""} {
    read_rtl -top orc_cal -parameter FIT_LANES=$fit_lanes $sources
} else {
    read_rtl -top orc_cal $sources
}

# Registers, polarity and hierarchy -------------------------------------------

# Registers keep their names and polarity, constant and equal ones included,
# so that sign-off's register-by-register proof can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders for counting only: logic is still optimized across
# them, and the netlist is written flat.
set_keep_hierarchy -all -across

# Constraints -----------------------------------------------------------------

# No sign-off mode is named, so the constraints take their layout mode, with
# the test and power controls free.
read_sdc -read_dir $::env(SIGNOFF_HOME) constraints/$level.sdc

# Isolation clamps and clock gates stand as the wrappers place them.
set placed_cells [get_cells -quiet -hierarchical *u_cell]
if {[llength $placed_cells]} {
    set_dont_touch $placed_cells
}

# Both tie cells of each revision bit stay, the idle one with its output
# open, so that a metal change can move the bit to the other.
set revision_ties [get_cells -quiet -hierarchical {*u_bit*_high *u_bit*_low}]
if {[llength $revision_ties]} {
    set_dont_touch $revision_ties
}

# Synthesis -------------------------------------------------------------------

write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# The top's setup repair after placement added about 8,000 buffers on the
# medium build. The high effort build gave the layout fewer cells and more
# slack there (run route-6), so the top takes it; the partition meets with
# margin at medium.
set effort [expr {$level eq "orc_top" ? "high" : "medium"}]

# A build given SYNTH_LIKE, the choices file of an earlier build, makes its
# operators as that build did wherever they are the same. The revision
# field's sixteen tie cells alone drew the top's cells anew, 298 more and
# 202 of them in the planner, and the layout without spares then had 35,552
# cells against the release's 35,221 (run route-11).
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort $effort -stages $out_dir/stages {*}$like

# Results ---------------------------------------------------------------------

write_netlist -flat -paths $netlist
report_results                  > $out_dir/results.rpt
report_choices                  > $out_dir/choices.txt
report_cell_usage               > $out_dir/cells_by_module.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt
report_self_check               > $out_dir/self_check.rpt
foreach clock {clk pclk} {
    if {[llength [get_clocks -quiet $clock]]} {
        report_checks -to [get_clocks $clock] -path_count 20 > $out_dir/paths_$clock.rpt
    }
}

# Cells by unit ---------------------------------------------------------------

# A unit is the first level of the instance path. SRAM inputs are counted
# without the BIST port and A_DLY, which the wrappers tie off.
set columns {cells registers macros macro_inputs}
set units   {}
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    if {$unit ni $units} {
        lappend units $unit
        foreach column $columns {
            set count($unit,$column) 0
        }
    }
    set master [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $master]} {
        incr count($unit,macros)
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![regexp {/A_(BIST|DLY|CLK)} [get_full_name $pin]]} {
                incr count($unit,macro_inputs)
            }
        }
    } elseif {[string match sg13g2_* $master]} {
        incr count($unit,cells)
        if {[regexp {^sg13g2_s?df} $master]} {
            incr count($unit,registers)
        }
    }
}

set table [open $out_dir/units.tsv w]
puts $table [join [list unit {*}$columns] "\t"]
foreach unit [lsort $units] {
    puts $table [join [list $unit {*}[lmap column $columns {set count($unit,$column)}]] "\t"]
}
close $table
