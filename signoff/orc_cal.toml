# -----------------------------------------------------------------------------
# orc_cal.toml
# Sign-off configuration of the calibration partition
# -----------------------------------------------------------------------------

include = "signoff/orc_cal.limits.toml"
design  = "designs/orc_cal.json"

# The build folder; a trial layout may be judged with -D build=FOLDER.
[vars]
build = "build"

# Files -----------------------------------------------------------------------

[files]
synth = "$build/orc_cal/synth.v"
def   = "$build/orc_cal/eco/final.def"
gds   = "$build/orc_cal/eco/final.gds"

# Modes -----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/orc_cal.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orc_cal.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/orc_cal.sdc"]

# Boundary budgets ------------------------------------------------------------

# Inputs come from always-on flops through the input holds and take 30% of
# the period outside; outputs pass the clamps to always-on flops and take
# 35%. The clock comes from the always-on clock gate through a tree buffer.
[[timing.port]]
name       = "clk"
driver     = "sg13g2_buf_4"
load_ff    = 10.0

[[timing.port]]
name       = "*"
input_pct  = [0.0, 30.0]
output_pct = [0.0, 35.0]
driver     = "sg13g2_and2_1"
load_ff    = 10.0

# Crossings -------------------------------------------------------------------

# In capture the partition's reset is the tester's rst_n through its hold at
# the top, bounded by the constraints' reset budget.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "test mode bypasses the partition reset synchronizer at the top, and the tester drives the reset directly"

# Structure -------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["bus_addr[0]", "bus_addr[1]", "test_mode"]
reason = "APB accesses are whole words, so the byte offset is not decoded; the partition's test-mode reset bypass sits in the always-on boundary, so test_mode only completes the port list of the plan"

# Macros ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's bench is the top's, so the top's memories need their models
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Power -----------------------------------------------------------------------

# Power is taken over the sustained frames of the workload run, with
# histogramming and a refit running, as the bench marks them.
[power]
workload = "test=workload"
from_ns  = "frames_start_ns"
to_ns    = "frames_end_ns"

# Scan ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis, and the RTL ties scan_out low"
