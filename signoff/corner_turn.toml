include = "signoff/corner_turn.limits.toml"
design = "designs/corner_turn.json"
patience = 4

# The finished partition's views; CI, which stops at placement, gives the
# placed partition's abstract instead.
[vars]
partition_views = "build/ingress_port/views"

[files]
synth = "build/corner_turn/synth.v"
odb = "build/corner_turn/final.odb"
gds = "build/corner_turn/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corner_turn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corner_turn.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "ingress_port"
lef = "$partition_views/ingress_port.lef"
gds = "build/ingress_port/final.gds"
lib = { slow = "$partition_views/ingress_port_slow.lib", fast = "$partition_views/ingress_port_fast.lib", typical = "$partition_views/ingress_port_typical.lib" }

[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 0.39]

# The partitions' scan pins pass through the top and keep the link's budget
# in func, where their chains end on flops of the three trees.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_half_n", "rst_qtr_n"]
reason = "asynchronous domain reset pins, each synchronized by two registers of its own clock"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties its own scan_out bits low"

# FAULTS
# One-line faults that once passed every bench run, each with the run that
# must now fail on it.
[[fault]]
name = "reader_second_and"
patch = "tests/cases/fault_reader_second.patch"
fails = "bench:run/test=egress_stall"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "The registers are 32 bits wide and word-addressed, so the two low address bits are not decoded."

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "The slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0."

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "clock_mux"
text = ["select ? clk_b : clk_a"]
reason = "The scan clock is selected only when scan_mode is 1, and the functional bench holds scan_mode at 0 in every run."

[[coverage.exclude]]
module = "port_registers"
text = ["32'hFFFF_FFFF"]
reason = "A counter saturates after 2^32 counts, which takes more than 2.8 s of traffic even at three counts per clk_half cycle, against at most 30 us for a bench run."

[[coverage.exclude]]
module = "stream_align"
text = ["end else if (burst_short) begin"]
reason = "Cannot be reached. A burst counts as short only after its header was accepted, every accepted header sets expected_valid and only a reset clears it, so the branch above takes every first beat after a short burst."
