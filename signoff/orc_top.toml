# -----------------------------------------------------------------------------
# orc_top.toml
# Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = "signoff/orc_top.limits.toml"
design  = "designs/orc_top.json"

# The build folder, and the partition's views; a trial layout may be judged
# with -D build=FOLDER, and an early run may point the views at a view of
# its synthesized netlist with -D cal_views=FOLDER. kept_cells counts the
# placed cells that are not function cells.
[vars]
build      = "build"
cal_views  = "$build/orc_cal/abstract"
kept_cells = "973"

# Files -----------------------------------------------------------------------

[files]
synth = "$build/orc_top/synth.v"
def   = "$build/orc_top/eco/final.def"
gds   = "$build/orc_top/eco/final.gds"

# Goals -----------------------------------------------------------------------

# Function cells are the placed cells less the 957 cells of the spare map and
# the 16 revision ties (specification, section 10.5). power_mw holds both
# levels, because the partition's own sign-off run of the same GDS is found.
[[goal]]
figure = "function_cells"
value  = "placed_cells - $kept_cells"
max    = 37000

[[goal]]
figure = "power_mw"
max    = 33.0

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

# Power and supply taps -------------------------------------------------------

# Power is taken over the sustained frames of the workload run, with
# histogramming and a refit running, as the bench marks them. The chip's
# TopMetal2 straps drop to the block at x = (2k+1)W/20 on its horizontal
# centre line, VDD for even k and VSS for odd k, and VDD_CAL at x = (2k+1)W/8
# on the partition's centre line (W = 1,673.28 um, H = 2,509.92 um).
[power]
workload        = "test=workload"
from_ns         = "frames_start_ns"
to_ns           = "frames_end_ns"
sources.VDD     = [["TopMetal1",   83.66, 1254.96], ["TopMetal1",  418.32, 1254.96], ["TopMetal1",  752.98, 1254.96],
                   ["TopMetal1", 1087.63, 1254.96], ["TopMetal1", 1422.29, 1254.96]]
sources.VSS     = [["TopMetal1",  250.99, 1254.96], ["TopMetal1",  585.65, 1254.96], ["TopMetal1",  920.30, 1254.96],
                   ["TopMetal1", 1254.96, 1254.96], ["TopMetal1", 1589.62, 1254.96]]
sources.VDD_CAL = [["TopMetal1",  209.16,  468.72], ["TopMetal1",  627.48,  468.72], ["TopMetal1", 1045.80,  468.72],
                   ["TopMetal1", 1464.12,  468.72]]

# Crossings -------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_bridge.xfer_req", "u_apb.u_bridge.apb_up"]
reason = "APB request and APB-side up flag, each into a two-flop synchronizer in the core clock"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_bridge.xfer_addr", "u_apb.u_bridge.xfer_write", "u_apb.u_bridge.xfer_wdata"]
reason = "request word held in flops without reset while the synchronized request is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_core.xfer_ack", "u_apb.u_core.core_up"]
reason = "core acknowledge and core-side up flag, each into a two-flop synchronizer in the APB clock"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_core.xfer_rdata", "u_apb.u_core.xfer_err"]
reason = "response word held in flops without reset while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func_cal", "func_iso"]
reason = "chip and APB resets assert asynchronously and are released through reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers and the tester drives both resets directly"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_cal.scan_in"]
modes  = ["func_cal", "func_iso", "capture"]
reason = "the tester drives scan_in only in shift; in the other modes scan_en is held at 0, so the partition's scan flops take their functional inputs and the held scan inputs reach no register's output"

# Structure -------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_move_tdata[21]", "m_move_tdata[22]", "m_move_tdata[23]", "m_move_tdata[26]",
          "m_move_tdata[27]", "m_move_tdata[28]", "m_move_tdata[29]", "m_move_tdata[30]",
          "m_move_tdata[31]", "m_move_tdata[59]", "m_move_tdata[60]", "m_move_tdata[61]",
          "m_move_tdata[62]"]
reason = "bits 21 to 23, 26 to 31 and 59 to 62 are 0 in both the move word and the status word (interface specification, section 3.1, Words)"

# Scan ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis, and the RTL ties scan_out low"
