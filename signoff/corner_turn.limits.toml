kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 7.0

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

# PORTS
[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 1.76]
output_ns = [0.0, 1.95]

[[timing.port]]
name = ["egr*"]
modes = ["func"]
input_ns = [0.0, 1.76]
output_ns = [0.0, 1.95]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.07]
output_ns = [0.0, 1.07]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.39]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_port_rate_pct"
min = 100.0
