# -----------------------------------------------------------------------------
# synth_module.tcl
# gatesyn script for one RTL module alone
# -----------------------------------------------------------------------------

lassign $argv module source_list netlist stages blackboxes

if {$module eq "" || $netlist eq "" || $stages eq ""} {
    error "synth_module.tcl: give the module, its source list, the netlist and the stages folder"
}
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Libraries -------------------------------------------------------------------

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Sources ---------------------------------------------------------------------

set sources {}
set list [open $source_list]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list

set options [list -top $module]
foreach box $blackboxes {
    lappend options -blackbox $box
}
read_rtl {*}$options $sources

# Registers and polarity ------------------------------------------------------

# As for the levels, registers keep their names and polarity, so that each
# one pairs with its register of the older RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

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

# No constraints are read, so the module is built for area alone.
synthesize -stages $stages
write_netlist -flat $netlist
