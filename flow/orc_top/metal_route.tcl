# -----------------------------------------------------------------------------
# metal_route.tcl
# Scratch route of a metal change's touched nets
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set change   $::env(CHANGE_DIR)

set_thread_count $::env(THREADS)

# ---- Layout -----------------------------------------------------------------

# Every net but the touched ones is special wiring here, so the routers see
# it as fixed metal and route only the touched nets.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {512x64 256x64 256x32 512x32} {
    read_lef $sram_ref/lef/RM_IHPSG13_1P_${sram}_c2_bm_bist.lef
}
read_lef $::env(CAL_VIEWS)/orc_cal.lef
read_def $change/held.def

# ---- Route ------------------------------------------------------------------

# The layers of the top's own routes. Metal1 is reached only inside the
# cells' pins, and TopMetal2 is the chip's.
set_routing_layers -signal Metal2-TopMetal1

set congestion $change/reports/route_congestion.rpt
file mkdir $change/reports
global_route -verbose -guide_file $change/route.guide -congestion_report_file $congestion

# Antennas are cured by metal bridges alone, which change only the layers
# the change may use. A diode would be a new cell.
detailed_route -output_drc $change/reports/route_drc.rpt -bridge_antennas -no_timing -verbose 1

# ---- Checks -----------------------------------------------------------------

# The held copy has markers of its own between held nets, which the base
# does not have (its finish check reads 0): patches drawn as separate special
# boxes, and the clock runs drawn wider by their extra spacing. Those are
# left to the full check of the spliced layout. A marker on a touched net
# ends the run here.
set file [open $change/touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file

set file [open $change/reports/route_drc.rpt]
set markers [regexp -all -inline -line {^\s*srcs:.*$} [read $file]]
close $file
set ours 0
foreach sources $markers {
    foreach source [regexp -all -inline {net:\S+} $sources] {
        if {[string range $source 4 end] in $touched} {
            incr ours
            puts "change_route: marker on [string range $source 4 end]"
        }
    }
}
puts "change_route: [llength $markers] markers, $ours on the touched nets"
if {$ours != 0} {
    error "change_route: the router leaves $ours violations on the touched nets"
}

set opens [check_wiring -verbose]
puts "change_route: $opens wiring faults"
if {$opens != 0} {
    error "change_route: $opens opens or dead ends in the touched nets"
}

write_def $change/routed.def
