# -----------------------------------------------------------------------------
# route.tcl
# Partition diodes, global and detailed routing of the top level
# -----------------------------------------------------------------------------

source flow/orc_top/setup.tcl
set timing_corners {slow fast}
source flow/lib/libraries.tcl
source flow/lib/supplies.tcl
source flow/lib/stage_reports.tcl
source flow/lib/parasitics.tcl
read_db $build/4_clock.odb
set ::clock_tree_built 1
read_constraints $sdc

source $platform/setRC.tcl
corner_estimates
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---- Partition diodes -------------------------------------------------------

# The partition's abstract has no antenna values, so check_antennas sees
# neither the gates behind its inputs nor, on the nets that it drives, the
# driver that only its Metal4 pin joins. Each input net gets a diode under
# its pin, and each gate that the partition drives a diode beside it.
set block     [ord::get_db_block]
set diode     [[ord::get_db] findMaster sg13g2_antennanp]
set partition [macro_named u_cal]
set row_floor [expr {[[$partition getBBox] yMax] + [ord::microns_to_dbu $halo_y]}]

set diodes 0
proc add_diode {net x y} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode partition_diode_$diodes]
    incr diodes
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
        add_diode $net [[$iterm getBBox] xMin] $row_floor
        continue
    }
    foreach load [$net getITerms] {
        if {[$load getInst] ne $partition && [$load isInputSignal]} {
            lassign [[$load getInst] getLocation] x y
            add_diode $net $x $y
        }
    }
}
puts "route: $diodes diodes at the partition"
global_connect
detailed_placement
check_placement -verbose -report_file_name $build/reports/route_legality.rpt
check_supplies {VDD VSS VDD_CAL} $build/reports/route_supplies.rpt

# ---- Global route -----------------------------------------------------------

# Unlike the partition's, the top's global route keeps every track. Cuts on
# Metal2 and Metal4 over the logic west of the SRAM column overflowed just
# above the clamp band, where the wires from the partition's pins and the
# clamps turn north, and in a column west of the lowest SRAMs.
set congestion $build/reports/route_congestion.rpt
file delete -force $congestion
global_route -verbose -guide_file $build/5_1_global.guide -congestion_report_file $congestion
require_no_overflow $congestion

# ---- Repair on the global routes --------------------------------------------

# Nets that cross the SRAM column detour round the macros once routed, so
# the repair keeps a margin on slew and load.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# ---- Antennas ---------------------------------------------------------------

global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental
global_connect

require_no_overflow $congestion
estimate_parasitics -global_routing
report_stage global
write_db $build/5_1_global.odb

# Setup read up to 0.5 ns worse once extracted than on the global routes
# here, unlike in the partition, so the run goes on only with setup met.
require_setup_within 0.0

# ---- Detailed route ---------------------------------------------------------

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
puts "route: [detailed_route_num_drvs] violations left"

# ---- Repair on extracted wires ----------------------------------------------

# A net that crossed the weight banks left its slew 40% over the limit once
# routed, though the global routes had it within. The round repairs on
# sign-off's parasitics and routes again only the nets that it touched.
read_signoff_parasitics $build/parasitics/route
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
puts "route: [detailed_route_num_drvs] violations left after repair"
check_antennas -report_file $build/reports/route_antennas.rpt

write_db  $build/5_route.odb
write_def $build/5_route.def
