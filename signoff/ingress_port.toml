include = "signoff/ingress_port.limits.toml"
design = "designs/ingress_port.json"

[files]
synth = "build/ingress_port/synth.v"
odb = "build/ingress_port/final.odb"
gds = "build/ingress_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ingress_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingress_port.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# PORT BUDGETS OF THE PARTITION
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 1.76]
output_ns = [0.0, 1.95]

[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["rst_half_n", "rst_qtr_n"]
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"
