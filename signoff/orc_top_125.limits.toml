# Millinery-ORC top level, 125 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks: scan shift first, since the first entry that matches binds
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["func_cal", "func_iso", "capture"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "pclk"
modes = ["func_cal", "func_iso", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# Port budgets: every port in scan shift, then each interface in the other modes
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "s_pix_*"
modes = ["func_cal", "func_iso", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "m_move_*"
modes = ["func_cal", "func_iso", "capture"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func_cal", "func_iso", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "pmu_*"
modes = ["func_cal", "func_iso", "capture"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func_cal", "func_iso", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Drivers and loads of the clock and reset ports, in every mode; budgets stay per interface
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency from the bench's sustained run
[[goal]]
figure = "bench_frame_cycles"
max = 2048

[[goal]]
figure = "bench_move_latency_cycles"
max = 12

[[goal]]
figure = "fit_cycles_per_site"
value = "bench_refit_cycles * bench_fit_lanes / 1024"
max = 44

# Outline at RTL freeze: 52% starting utilization, flat, gives 1,673.28 x 2,509.92 um
[[goal]]
figure = "die_area_um2"
min = 4158000
max = 4242000
