# -----------------------------------------------------------------------------
# change_r13_finish.tcl
# Checks, views and timing of the spliced change
# -----------------------------------------------------------------------------

source flow/orc_top/setup.tcl
set timing_corners {slow fast}
source flow/lib/libraries.tcl
source flow/lib/stage_reports.tcl
source flow/lib/parasitics.tcl
source flow/lib/spares.tcl

set change $::env(CHANGE_DIR)
set flag   spare_g03_flop0

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $sram_ref/lef/$sram.lef
}
foreach lef $block_lefs {
    read_lef $lef
}
read_def $change/final.def
set block [ord::get_db_block]

# ---- Checks -----------------------------------------------------------------

# The base's own finish reads 0 markers and no open, so any is the change's
drt::check_drc -output_file $change/reports/drc.rpt
set markers [marker_count $change/reports/drc.rpt]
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

# ---- Scan chains ------------------------------------------------------------

# The flag's chain is found by walking back from its scan input through the
# flops and buffers of the chain to a scan_in port. The report of the base
# is written again with one flop more on that chain.
proc chain_source {iterm} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
            return [list port $chain]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            return [list flop $inst]
        }
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
            sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}} {
            return [list buffer $inst]
        }
        error "scan: [$net getName] is driven by [$inst getName]"
    }
    error "scan: [$net getName] has no driver"
}

set iterm [[$block findInst $flag] findITerm SCD]
set steps 0
while {1} {
    lassign [chain_source $iterm] kind object
    if {$kind eq "port"} {
        set chain $object
        break
    }
    set iterm [$object findITerm [expr {$kind eq "flop" ? "SCD" : "A"}]]
    if {[incr steps] > 5000} {
        error "scan: no scan_in behind $flag"
    }
}

set input  [open $::env(SCAN_REPORT)]
set output [open $change/scan_chains.rpt w]
foreach line [split [string trimright [read $input] "\n"] "\n"] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> number clock flops first last]
        && $number == $chain} {
        set line [format "%-6d %-6s %7d  %-40s %s" $number $clock [expr {$flops + 1}] $first $last]
    }
    puts $output $line
}
close $input
close $output
puts "change_finish: $flag on chain $chain"

# ---- Extracted timing -------------------------------------------------------

set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
read_signoff_parasitics $change/parasitics
foreach name {slow typ fast} {
    file copy -force $change/parasitics/$name.spef $change/final_$name.spef
}
report_stage change

# The change's own paths: the flag's input, status bit 18 and the buffered
# write enable, setup at slow and hold at fast
set ends [list $flag/D {u_mlw.word_low\[18\]$_DFF_PP0_/D} $flag/SCD \
    {u_mlw.u_queue.g_row\[0\].slot\[58\]$_DFF_P_/SCD}]
set paths $change/reports/new_paths.rpt
file delete $paths
foreach end $ends {
    report_checks -to $end -path_delay max -scenes slow -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $paths
    report_checks -to $end -path_delay min -scenes fast -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $paths
}
foreach net {u_cmp.thr_we r13_thr_write} {
    report_checks -through [get_nets $net] -path_delay max -scenes slow -digits 3 >> $paths
    report_checks -through [get_nets $net] -path_delay min -scenes fast -digits 3 >> $paths
}
