# -----------------------------------------------------------------------------
# orc_top_r13_iso.toml
# Power and IR drop of the Release 1.3 top, partition off
# -----------------------------------------------------------------------------

include = "signoff/orc_top.limits.toml"
design  = "$build/r13/src/designs/orc_top.json"
name    = "orc_top_r13-iso"

# Only power and ir are run from this file, with the partition clamped and
# VDD_CAL down. Every other check of the changed top runs from
# orc_top_r13.toml.
[vars]
build     = "build"
cal_views = "$build/orc_cal/abstract"

# Files -----------------------------------------------------------------------

[files]
synth = "$build/r13/synth.v"
def   = "$build/r13/change/final.def"
gds   = "$build/r13/change/final.gds"

# Modes -----------------------------------------------------------------------

[[mode]]
name = "func_cal"
sdc  = ["constraints/orc_top.sdc"]

[[mode]]
name = "func_iso"
sdc  = ["constraints/orc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orc_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/orc_top.sdc"]

# Macros ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "orc_cal"
lef  = "$cal_views/orc_cal.lef"
gds  = "$build/orc_cal/eco/final.gds"
lib  = { slow = "$cal_views/orc_cal_slow.lib", typical = "$cal_views/orc_cal_typ.lib", fast = "$cal_views/orc_cal_fast.lib" }

# Scan ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis, and the RTL ties scan_out low"

# Power and supply taps -------------------------------------------------------

# The workload is the bench's run of continuous frames with the partition
# clamped and its rail down, over the frames it marks. The taps are those of
# orc_top.toml. An unpowered partition draws no current, not even leakage,
# but the command takes no macro power of 0, so it gets 1 nW.
[power]
mode             = "func_iso"
workload         = "test=frames_iso"
from_ns          = "iso_start_ns"
to_ns            = "iso_end_ns"
macro_mw.orc_cal = 0.000001
sources.VDD      = [["TopMetal1",   83.66, 1254.96], ["TopMetal1",  418.32, 1254.96], ["TopMetal1",  752.98, 1254.96],
                    ["TopMetal1", 1087.63, 1254.96], ["TopMetal1", 1422.29, 1254.96]]
sources.VSS      = [["TopMetal1",  250.99, 1254.96], ["TopMetal1",  585.65, 1254.96], ["TopMetal1",  920.30, 1254.96],
                    ["TopMetal1", 1254.96, 1254.96], ["TopMetal1", 1589.62, 1254.96]]
sources.VDD_CAL  = [["TopMetal1",  209.16,  468.72], ["TopMetal1",  627.48,  468.72], ["TopMetal1", 1045.80,  468.72],
                    ["TopMetal1", 1464.12,  468.72]]
