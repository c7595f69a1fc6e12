# -----------------------------------------------------------------------------
# metal_finish.tcl
# Checks, views and parasitics of a spliced metal change
# -----------------------------------------------------------------------------

source flow/orc_top/setup.tcl
set timing_corners {slow fast}
source flow/lib/libraries.tcl
source flow/lib/stage_reports.tcl
source flow/lib/parasitics.tcl
source flow/lib/spares.tcl

set change $::env(CHANGE_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $sram_ref/lef/$sram.lef
}
foreach lef $block_lefs {
    read_lef $lef
}
read_def $change/final.def

# ---- Checks -----------------------------------------------------------------

# The base's own finish reads 0 markers and no open, so any is the change's
set drc $change/reports/drc.rpt
file delete $drc
drt::check_drc -output_file $drc
if {![file exists $drc]} {
    error "change_finish: the rule check wrote no report"
}
set markers [marker_count $drc]
puts "change_finish: $markers routing violations"
set opens [check_wiring -verbose]
puts "change_finish: $opens wiring faults"
set antennas [check_antennas -verbose -report_file $change/reports/antennas.rpt]
puts "change_finish: $antennas antenna violations"
if {$markers != 0 || $opens != 0 || $antennas != 0} {
    error "change_finish: $markers violations, $opens wiring faults and $antennas antenna violations"
}

# ---- Netlist and database ---------------------------------------------------

write_verilog $change/final.v
write_db      $change/final.odb

# ---- Spare map --------------------------------------------------------------

# The map of every spare cell as placed, less the spares that the change uses
set file [open $change/spares_used.txt]
set used [split [string trim [read $file]] "\n"]
close $file
spare_write_map $change/reports/spare_map_all.tsv
set input  [open $change/reports/spare_map_all.tsv]
set output [open $change/spare_map.tsv w]
set kept 0
foreach line [split [string trimright [read $input] "\n"] "\n"] {
    if {[lindex [split $line "\t"] 0] in $used} continue
    puts $output $line
    incr kept
}
close $input
close $output
puts "change_finish: [expr {$kept - 1}] spare and tie cells left in the map, [llength $used] used"

# ---- Extracted timing -------------------------------------------------------

set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
read_signoff_parasitics $change/parasitics
foreach name {slow typ fast} {
    file copy -force $change/parasitics/$name.spef $change/final_$name.spef
}
report_stage change
