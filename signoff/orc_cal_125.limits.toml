# Millinery-ORC calibration partition, 125 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 16000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.26]
