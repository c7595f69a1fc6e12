# -----------------------------------------------------------------------------
# eco.tcl
# Timing repair of the routed top level on extracted wires
# -----------------------------------------------------------------------------

source flow/orc_top/setup.tcl
set timing_corners {slow fast}
source flow/lib/libraries.tcl
source flow/lib/supplies.tcl
source flow/lib/stage_reports.tcl
source flow/lib/parasitics.tcl
source flow/lib/spares.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints $sdc

source $platform/setRC.tcl
corner_estimates
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set eco $build/eco
file mkdir $eco

# ---- Repair -----------------------------------------------------------------

# The repairs see sign-off's parasitics of the finished layout, each corner
# its own. Detailed placement moves only the cells that must make room for
# new or larger ones, and only the nets that the repairs touch are routed
# again.
read_corner_spefs $build/final_%s.spef
remove_fillers
global_route -start_incremental

# The clock stage sized a leaf up where its register pins saw more than
# 0.12 ns of slew on the placement's estimate, which leaves room for the
# wires to come. On the extracted wires each leaf takes the smallest buffer
# that keeps its pins within those 0.12 ns at the slow corner. A leaf whose
# sinks lie far apart, such as the spare groups' clock gates, can need more
# than buf_4. The repairs below then see the clock arrivals that this gives.
proc leaf_worst_slew {name} {
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    return $worst
}

set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_count [dict create]
foreach leaf [get_cells -filter "ref_name == sg13g2_buf_2 || ref_name == sg13g2_buf_4" clkbuf_leaf_*] {
    set name [get_full_name $leaf]
    foreach size $leaf_sizes {
        replace_cell $name $size
        set worst [leaf_worst_slew $name]
        if {$worst <= 0.12} {
            break
        }
    }
    if {$worst > 0.12} {
        puts "eco: clock leaf $name keeps [format %.3f $worst] ns of slew at sg13g2_buf_16"
    }
    dict incr leaf_count $size
}
puts "eco: clock leaves by size: $leaf_count"
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The flow's own mode holds test_mode at 0, so the partition's test-mode
# reset through its hold and the reset mux is timed only in sign-off's
# capture mode. Its setup is repaired here in that mode, and the flow's
# constraints are then restored, checked against write_sdc from before. The
# port budgets' reference register follows the repaired clock arrivals, as
# on any new reading, so it is left out of the comparison.
proc constraints_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\] } $text {} text
    return $text
}

write_sdc $eco/layout_mode.sdc
set ::SIGNOFF_MODE capture
read_constraints $sdc
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
unset ::SIGNOFF_MODE
unset_case_analysis [get_ports {scan_en pmu_cal_iso}]
unset_path_exceptions -setup -from [get_ports scan_in*]
read_constraints $sdc
write_sdc $eco/layout_mode_restored.sdc
if {[constraints_text $eco/layout_mode.sdc] ne [constraints_text $eco/layout_mode_restored.sdc]} {
    error "eco: the layout mode's constraints differ after the capture-mode repair"
}

detailed_placement
global_route -end_incremental

# ---- Route and fill ---------------------------------------------------------

detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

check_placement -verbose -report_file_name $build/reports/eco_legality.rpt
check_supplies {VDD VSS VDD_CAL} $build/reports/eco_supplies.rpt
drt::check_drc -output_file $build/reports/eco_drc.rpt
puts "eco: [marker_count $build/reports/eco_drc.rpt] routing violations"
check_antennas -report_file $build/reports/eco_antennas.rpt

spare_write_map $eco/spare_map.tsv
write_db      $eco/final.odb
write_def     $eco/final.def
write_verilog $eco/final.v

# ---- Extracted timing -------------------------------------------------------

read_signoff_parasitics $eco/parasitics
foreach name {slow typ fast} {
    file copy -force $eco/parasitics/$name.spef $eco/final_$name.spef
}
report_stage eco
