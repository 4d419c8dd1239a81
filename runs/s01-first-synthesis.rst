S01: first synthesis of both levels
===================================

The first full RTL of both levels was synthesized with ``flow/synth.tcl`` at
STREAMS = 32 (SS Liberty, LVT, RVT and SLVT, ABC mapped for 976 ps, no clock
gating of enable flops). Commit: the RTL of ``7b40ced``.

==============  =========  ======  ===========  =================
Level           Instances  Flops   Clock gates  Planned size
==============  =========  ======  ===========  =================
ingress_port    49,832     18,817  53           24,000 est.
corner_turn     133,336    26,766  14           18,000 est.
==============  =========  ======  ===========  =================

The partition's flops are mostly the datapath that the plan asks for: link
slots 8,850, transpose rows 4,096, row state 1,792, ingress buffers 1,654,
read registers 1,024. Its size hardly depends on STREAMS, since the row state
has 256 rows at every S and the datapaths are 512 and 128 bits wide.

The top was 2.5 times the sign-off size bar (locked cells = 36,000, so 54,000
logic cells). Its yosys statistics showed 14,000 enable flops, which ASAP7 maps
to a flop and a mux each, and 34,700 generic muxes. The largest stores were
the egress skid buffers (four 689-bit beats a port), the reader's flag table
copy and core-to-half gearbox, and the token queues.

Fix that followed: the top's egress path and token queues were rebuilt (run
T02), and the flow now converts enable flops into clock-gated flops.
