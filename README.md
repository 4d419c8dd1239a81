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

The picture is the placed partition of run P06: SRAM columns on the west and
east edges with their pins turned to the logic, ingress pins on the south
edge, link, configuration and scan pins on the north edge.

**Status: not signed off.** The RTL is frozen at commit `5d3d7d9` (its RTL
files are those of `d08f2e4`; see the specification's "RTL freeze"). Both
levels have been carried to GDS, hand-off views and a whole `signoff run`,
with every failing item listed in `signoff/pending`.

The partition is finished (C04, R02, F01) and its run SG2 ends in SIGNOFF
OPEN: setup is met at every corner, while hold misses by up to 19.0 ps at FF
(its ECO was stopped, E01 and E02), the scan_mode tree and 39 ports lack
buffers, and port skew and clock slew miss by a few ps. Its own mutant draw
passes since M05 (26 of 30). Its RTL comparison fails because Yosys recoded
a state register; without that recoding the comparison passes (Q01), and
`flow/synth.tcl` now synthesizes so. The port buffers and the scan_mode
repair are in the flow too. These flow changes take effect at the next
synthesis and placement, and the built databases predate them.

The top is routed with 3,363 detailed-routing violations left (R03) and
finished (F02), and its first whole run SG3 is recorded in
`runs/sg3-top-signoff.rst`. Its clock tree is the main open item: the own
measurement on the routed databases of both levels (F02, finding R6) reads
insertion delays of 957 / 1,055 / 1,205 ps against 600 / 710 ps, and skews
of 138 to 770 ps against 100 ps, and the flat timing misses hold by up to
653 ps. CT2 shows where the delay goes and what the tree needs. The figures
below are those of the runs named; `runs/README.rst` gives each run's commit.

## Targets and results

Figures come from the runs named in the last column; `runs/README.rst` gives
the commit of each run, and the records beside it the reports. Placement
timing is at SS with ideal clocks, 5% derates and the specification's
uncertainty. Top figures rest on the placed partition's abstract and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Port rate, smallest of 8 ports | 100% | 100% | bench workload, B03 |
| CI from a clean clone | passes | 6 of 6 steps in 34 minutes, at low priority beside the top's sign-off run | CI8 |
| Bench runs | all pass | 12 of 12 | B03 |
| Mutants caught, all / control | 85% / 70% | top's draw 93% / 95% (28/30, 19/20); partition's own draw 87% / 95% (26/30, 19/20) | M04, M05 |
| Coverage, lines / branches | 90% | top 100% / 99.8%, partition 100% / 99.6% | V01 |
| Partition size (synthesis) | 24,000 est.; lock 48,000 x 1.5 | 45,872 instances | P04 |
| Top own size (synthesis) | 18,000 est.; lock 36,000 x 1.5 | 57,813 instances, 53,390 without buffers and ties | T04 |
| Partition setup WNS at placement, clk_core / clk_half / clk_qtr | >= 0 | +32 / +226 / +29 ps | P06 |
| Top setup WNS at placement, clk_core / clk_half / clk_qtr | >= 0 | +21 / +252 / +20 ps | T06 |
| Partition after global route: setup SS / hold FF, overflow | >= 0, 0 | +20.8 / +82.1 / +38.2 ps, hold +1.6 ps, no overflow, utilization 61.3% | R01 |
| Partition routed: setup SS / hold FF, DRC, antennas | >= 0, 0, 0 | +39.3 / +100.1 / +74.2 ps, hold -14.1 / -11.4 / -18.2 ps (own extraction, no ECO), 0 violations after 9 passes (4 h 8 min at 8 threads), 0 antenna violations, utilization 61.8% | R02, F01 |
| Partition sign-off: setup / hold, worst of both modes | >= 0 | +39.3 ps (SS) / -19.0 ps (FF, shift); 1,367 and 1,763 of 39,429 endpoints miss hold at FF | SG1, SG2 |
| Partition static IR drop, power | 0.5% | 0.26% (1.84 mV), 32.1 mW on the workload (SRAMs 23.3 mW) | SG1, SG2 |
| Partition DRC, LVS | clean | pass (DRC on 65 of 325 windows; LVS traced metal to the cells' pins, the kit has no LVS deck) | SG1, SG2 |
| Top detailed route | 0 violations | 3,363 after two passes (26,262 after the first; 236 shorts), no antenna violation | R03 |
| Top finished: setup SS / hold FF (own extraction) | >= 0 | -118.4 / +81.1 / -10.2 ps, hold -461.3 / -225.1 / -225.4 ps, 3,927,610 fillers, GDS and views built | F02 |
| Flat timing, both routed levels | >= 0 | setup -87.5 ps (SS, clk_core), hold -653.0 ps (SS) and -461.3 ps (FF) in both modes; 50 drivers without parasitics (limit 10) | F02 |
| Top global route | 0 overflow | 0 after taking the hold buffers off 2,173 ingress ports (1.77 million before) | R03a, R03 |
| Starting utilization (floorplan) | 53% | 52.6% partition, 52.9% top | P06, T05 |
| Utilization after placement | | 54.1% partition, 53.4% top | P07, T06 |
| Utilization after the clock tree and hold repair | | 61.5% partition, 54.1% top | C04, C09 |
| Plain channels between partitions | <= 12 um | 12 um (flow setting) | T05 |
| SLVT share | <= 35% of instances | 2.2% partition, 1.7% top | P06, T05 |
| Scan chains | about 1,000 flops at most | 24 a level, longest 831 (partition) and 806 (top) | P06, T05 |
| Scan shift simulation | every chain shifts | 24 of 24 on the finished partition (F01); 120 of 120 on the flat finished top (F02) | F01, F02 |
| Reset: no unknown control output (four-state) | none | none after rst_n and each domain reset (RTL) | `make four-state` |
| Divided edges on clk_core edges after reset and shift | all | all (RTL) | `make clock-phase` |
| Insertion delay, skew (finding R6) | 600 / 710 ps, 100 ps | flat on both routed levels, SS: insertion 957.1 / 1,054.9 / 1,204.9 ps; skew within each clock 770.2 / 137.8 / 434.6 ps, between clk_core and the divided clocks 147.6 to 410.1 ps | F02 |
| Idle power | <= 15% of load | 11.63% flat on both finished levels with SPEF (partition alone 4.16%) | F02 |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.26%; top not measured | SG1 |
| Sign-off, both levels, both modes | SIGNOFF PASS | partition: SIGNOFF OPEN, 22 checks passed, 5 open (SG2); top: see SG3 (runs/sg3-top-signoff.rst) | SG2, SG3 |

## What is closed and what is open

Closed:
- Specification, interface, review table (R1 to R18), integration notes
  (doc/). RTL freeze, with the outlines of both levels.
- Reference model and self-checking bench; all 12 runs pass with the port
  rate at 100%. The mutant and coverage bars pass.
- Constraints of both levels in `func` and `shift`. `signoff run --early`
  passes on the placed partition and on the top's netlist.
- Synthesis, floorplan, scan swap and stitching, SRAM and pin placement, power
  grid and placement of both levels, with the top placed on an abstract of
  the placed partition; setup meets at placement on both.
- The partition through to GDS and hand-off views (LEF, Liberty at three
  corners one session each, netlist, SPEF, SDC of both modes), with its
  scan chains shifting on the finished netlist (F01), and its first whole
  sign-off run (SG2, SIGNOFF OPEN): setup met at every corner, IR drop, DRC,
  LVS, power, crossings, equivalence, gate-level simulation and the bench
  pass. Its own mutant draw passes since M05.
- The top through fill, GDS and hand-off views (F02), with its 120 flat
  chains shifting on the finished databases, and idle power at 11.6% of the
  workload's, flat on both finished levels.
- Own checks written, each seen to fail on a bad input: flat timing, clock
  tree, four-state reset, clock phase, utilization, Vt mix, idle power, scan
  shift.

Open (see `signoff/pending` and `runs/`):
- The top's clock tree (C05 to C09, CT2, F02). Measured flat on both routed
  levels, insertion is 957 / 1,055 / 1,205 ps against 600 / 710 ps, and the
  skews reach 770 ps within clk_core and 410 ps between clk_qtr and
  clk_core against 100 ps; hold misses by up to 653 ps at SS and 461 ps at FF
  in both modes. CT2 found the delay in the structure, not the balance: a
  173 ps trunk from the west pin, clock gates whose own trees cross their
  slices after the root tree, and divided clocks started by weak cells and
  hung behind the builder's tree. The tree has to be rebuilt, with a trunk
  of our own, gates at their units' roots and buffered divided muxes, and
  the partition's share brought to the planned 250 ps.
- The top's detailed routing (R03) stops after two passes with 3,363
  violations, 236 of them shorts, most on M2 and M3. The hold buffers of
  2,173 ingress ports were taken off to route it, and no top port has a
  buffer: the ports face their partition pins across a 2 um margin with no
  rows between, a floorplan fault.
- The top's sign-off run SG3 (runs/sg3-top-signoff.rst): slack and
  electrical fail, and the RTL comparison, run again alone once the machine
  had swap (it needs about 30 GB), fails on 36 registers around a state
  register that Yosys recoded, as at the partition (Q01). DRC finds 157
  markers in 8 spacing rules on M4 to M6 in its sampled windows, where the
  detailed route was stopped; crossings pass. The run was still in its
  timing audits when the session ended, so it has no verdict, and its
  IR drop, LVS, clock and constraint checks are not reported.
- The partition's open sign-off items (SG2, each in `signoff/pending`): hold
  misses at every corner (its ECO was stopped twice: the incremental
  detailed route costs about as much as the whole route, E01 and E02), slew
  on the scan_mode tree, port buffers, port skew, clock slew, and the RTL
  comparison. Flow fixes for the RTL comparison (synthesis without
  state-machine recoding, Q01), the port buffers and the scan_mode slew
  (scan controls released for the repair after global routing) are in,
  placed once (P08), and not yet carried through routing.
- The partition's routing is slow (4 h 8 min at 8 threads, the first passes
  crowded on M2 by about 20,600 hold buffers).
- Partition size is about twice the requirements' estimate of 24,000
  instances, and STREAMS barely moves it (see the specification's sizes).

## Using the repository

The checks use the installed tools `signoff` (the project's sign-off command),
`yosys` with `read_slang`, `openroad`, `verilator`, `iverilog` and `klayout`,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage; the partition's flow through placement with scan and the floorplan check; the top's synthesis; the four-state and clock-phase simulations; and `signoff run --early` on both levels |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make place-ingress_port`, `make place-corner_turn` | synthesis, floorplan, scan swap, power grid, global placement, scan stitching and placement of a level |
| `make final-<level>`, `make views-<level>` | clock tree, routing, ECO, fill, extraction and GDS of a level, and its hand-off views (LEF, Liberty for each corner, netlist, SPEF, SDC of both modes, GDS) |
| `make image-<level>` | a picture of the finished layout (M2 and M5) |
| `make abstract-ingress_port` | LEF and Liberty of the placed partition, one corner a session, on which the top is floorplanned and placed |
| (built as needed) `build/ingress_port/abstract_cts/` | LEF and Liberty of the partition with its clock tree, on placement parasitics, one corner a session: the top's clock tree and routing read it, and its ECO, fill and views read the finished views |
| `make check-floorplan` | the placed partition and its settings against the floorplan and scan targets |
| `make flat-timing`, `make clock-tree` | own timing across both levels: slack per clock, insertion delay and skew |
| `make four-state`, `make clock-phase`, `make utilization`, `make vt-mix`, `make idle-power` | own simulations and layout figures |
| `make scan-shift-<level>` | shift simulation through every chain |
| `make signoff` | every level to GDS, `signoff run` on both, and all own checks, with a closing table |

Both levels' stages run at 8 threads (`THREADS_corner_turn`,
`THREADS_ingress_port`; runs up to R01 used 4 for the partition); the thread
count is part of each stage's inputs.

Stages redo themselves when the content of their inputs changes: the
floorplan and placement hash the level's settings without the tables of the
later stages (`cts`, `route`, `repair`, `finish`, `views`), and each later
stage hashes its own tables. `build/` is the only output folder.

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
