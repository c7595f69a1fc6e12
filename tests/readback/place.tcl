# -----------------------------------------------------------------------------
# place.tcl
# Lone orc_top abstract placed in an empty die
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out      $::env(OUT_DIR)

# ---- Views ------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(LEF)

read_verilog tests/readback/orc_readback.v
link_design orc_readback

# ---- Floorplan --------------------------------------------------------------

# The die leaves a margin of whole sites and rows round the block
set master [[ord::get_db] findMaster orc_top]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin_x 100.80
set margin_y 102.06

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list 10.08 7.56 [expr {$width + 2 * $margin_x - 10.08}] [expr {$height + 2 * $margin_y - 7.56}]]

place_inst -name u_top -location [list $margin_x $margin_y] -status FIXED

# ---- Checks -----------------------------------------------------------------

check_placement -verbose -report_file_name $out/check_placement.rpt

# Every wrapper port must reach a pin of the block, and every signal pin of
# the block a port
set instance [[ord::get_db_block] findInst u_top]
set signals  0
foreach pin [$instance getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    if {[$pin getNet] eq "NULL"} {
        error "pin [[$pin getMTerm] getName] of u_top reaches no wrapper port"
    }
}
set ports [[ord::get_db_block] getBTerms]
foreach port $ports {
    if {[llength [[$port getNet] getITerms]] != 1} {
        error "wrapper port [$port getName] reaches no pin of u_top"
    }
}
write_def $out/orc_readback.def

puts "readback: u_top [$master getName] [$master getType] $width x $height um,\
      $signals signal pins on [llength $ports] ports, [$instance getPlacementStatus] at [$instance getLocation]"
