# -----------------------------------------------------------------------------
# flat_parasitics.tcl
# Sign-off's corner SPEFs of one routed level
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out      $::env(SPEF_DIR)

set_thread_count $::env(THREADS)

# ---- Layout -----------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {512x64 256x64 256x32 512x32} {
    read_lef $sram_ref/lef/RM_IHPSG13_1P_${sram}_c2_bm_bist.lef
}
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
    read_lef $lef
}
read_def $::env(LEVEL_DEF)

# ---- Extraction -------------------------------------------------------------

# Cut resistances are the technology LEF's, as in sign-off, and not the
# flow's estimates from setRC.tcl.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The slow corner takes 12% more capacitance and the fast one 12% less,
# resistance nominal, which are the factors that sign-off writes into its own
# corner SPEFs. Each adjust_rc scales the extracted values, not the last
# adjusted ones.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/slow.spef

adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/fast.spef

adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
write_spef $out/typ.spef

puts "flat_parasitics: wrote $out/slow.spef, $out/fast.spef and $out/typ.spef"
