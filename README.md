# Tondern-CT

Tondern-CT is the corner-turn switch of a radio-telescope correlator ASIC. Four
F-engine ingress ports each bring channelized 4+4-bit samples of 32 antenna
streams on a 512-bit valid/ready bus at 256 MHz. The block delays and aligns the
streams, transposes them twice through 32 SRAMs, and sends four X-engine
egress ports vectors in which the 128 antennas of one channel and spectrum are
contiguous, at 131 Gb/s a port. It is built in ASAP7 for 1.024 GHz (SS, 0.63 V,
100 C) as four hardened ingress-port partitions (`ingress_port`) and a top
(`corner_turn`).

![Placed ingress_port partition](runs/images/ingress_port_place.png)

The picture is the placed partition of run P04: SRAM columns on the west and
east edges with their pins turned to the logic, ingress pins on the south
edge, link and configuration pins on the north edge.

**Status: not signed off.** The design is at the trial-netlist stage: RTL,
bench, constraints and the flow through global and detailed placement exist at
both levels. There is no clock tree, routing, GDS or hand-off view yet, so
`signoff run` has only been run with `--only` and `--early`.

## Targets and results

Figures come from the runs named in the last column; `runs/README.rst` gives
the commit of each run, and the records beside it the reports. Placement timing is at SS with ideal clocks, 5% derates
and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Port rate, smallest of 8 ports | 100% | 100% | bench workload, B02 |
| CI from a clean clone | passes | 5 of 5 steps in 23 minutes | CI2 |
| Bench runs | all pass | 12 of 12 | B03 |
| Mutants caught, all / control | 85% / 70% | 90% / 80% | M02 |
| Partition size (synthesis) | 24,000 est.; lock 48,000 x 1.5 | 45,872 instances | P04 |
| Top own size (synthesis) | 18,000 est.; lock 36,000 x 1.5 | 57,813 instances, 53,390 without buffers and ties | T04 |
| Partition setup WNS at placement, clk_core / clk_half / clk_qtr | >= 0 | +144 / +289 / +752 ps | P04 |
| Top setup WNS at placement, clk_core / clk_half / clk_qtr | >= 0 | +24 / +596 / +110 ps | T04 |
| Starting utilization | 53% | 52.9% partition, 53.3% top | P04, T04 |
| Plain channels between partitions | <= 12 um | 12 um (flow setting) | T04 |
| SLVT share | <= 35% of instances | 2.2% partition, 1.9% top | P04, T04 |
| Insertion delay, skew | 600 / 710 ps, 100 ps | not measured: no clock tree | |
| Idle power | <= 15% of load | not measured | |
| Static IR drop | 0.5% partition, 2.5% top | not measured | |
| Sign-off, both levels, both modes | SIGNOFF PASS | not run | |

## What is closed and what is open

Closed:
- Specification, interface, review table, integration notes (doc/).
- Reference model and self-checking bench; all 12 runs pass with the port
  rate at 100%. The mutant bars pass.
- Constraints of both levels in `func` and `shift`. `signoff run --early`
  passes on the placed partition and on the top's netlist.
- Synthesis, floorplan, SRAM and pin placement, power grid and placement of
  both levels, with the top placed on an abstract of the placed partition;
  setup meets at placement on both (runs P04 and T04).

Open (see `signoff/pending` and `runs/`):
- Partition size is about twice the requirements' estimate of 24,000
  instances, and STREAMS barely moves it (see the specification's sizes).
- Scan insertion, clock trees, routing, GDS, hand-off views and the full
  `signoff run` at both levels.
- Own scripts for flat timing, clock phase after reset and shift, idle power,
  four-state simulation and scan shift.

## Using the repository

The checks use the installed tools `signoff` (the project's sign-off command),
`yosys` with `read_slang`, `openroad`, `verilator`, `iverilog` and `klayout`,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants, the partition's flow through placement with the floorplan check, the top's synthesis, and `signoff run --early` on both levels |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make place-ingress_port`, `make place-corner_turn` | synthesis, floorplan, power grid and placement of a level |
| `make abstract-ingress_port` | LEF and Liberty of the placed partition, one corner a session |
| `make check-floorplan` | the placed partition and its settings against the floorplan targets |

Stages redo themselves when the content of their inputs changes. `build/` is
the only output folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/`, `model/`, `tests/cases/` | bench, Python reference model, generated stimulus and expected frames |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis, floorplan, power grid, placement and abstract stages, and their settings |
| `scripts/` | floorplan check, CI driver |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | run table, run records and layout pictures |
