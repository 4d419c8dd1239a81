kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.9765625
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.953125
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 3.90625
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
