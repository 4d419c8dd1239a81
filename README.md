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
levels have been carried to GDS, hand-off views and a whole `signoff run`
once, with every failing item listed in `signoff/pending`.

The machine that held the built databases was replaced, and the levels are
being built again from synthesis on the current flow. The partition has
been rebuilt, routed clean and finished (P09, C11, R04, F04). Its chains
now follow the clock branches, which cut the tree stage's hold buffers from
11,037 to 2,453 and the routing time from 4 h 8 min to 2 h 43 min. Its
sign-off run on this database (SG6, `runs/sg5-sg6-partition-signoff.rst`)
ends in SIGNOFF OPEN: setup is met at every corner, while hold at FF misses
by up to 11.6 ps without the ECO's repairs, and clock slew at TT, one port
register's skew and six slew limits at SS miss by 16 to 18 ps. The top has
been placed again (T07) with rows below the partitions and a buffer at
every port, and its clock tree has been built with trunks of our own (CT3,
C12). The top's routing, finishing and sign-off run
of this rebuild have not run, so its sign-off figures (SG3) and the flat
figures across both levels (F02) come from the databases of the earlier
flow, which are gone.

The clock tree is the main open item. Measured flat on both routed levels
of the earlier flow (F02, finding R6), insertion was 957 / 1,055 / 1,205 ps
against 600 / 710 ps, and skews 138 to 770 ps against 100 ps, with hold
misses up to 653 ps. The trunks of CT3 bring the top's own registers to a
median of 886 ps (clk_core) and the partitions' clock pins to 492 to 552 ps
(C12), but the partition adds about 380 ps of its own, against the
specification's 250 ps share, so no top tree on this floorplan meets the
limits until the partition's tree is shallower. The figures below are those
of the runs named; `runs/README.rst` gives each run's commit, the latest
being SG6 (`20c8de6`) and C12 (`f9b55b6`).

## Targets and results

Figures come from the runs named in the last column; `runs/README.rst` gives
the commit of each run, and the records beside it the reports. Placement
timing is at SS with ideal clocks, 5% derates and the specification's
uncertainty. Top figures rest on the placed partition's abstract and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Port rate, smallest of 8 ports | 100% | 100% | bench workload, B03 |
| CI from a clean clone | passes | 6 of 6 steps in 13 minutes, at low priority beside a sign-off run | CI10 |
| Bench runs | all pass | 12 of 12 | B03 |
| Mutants caught, all / control | 85% / 70% | top's draw 93% / 95% (28/30, 19/20); partition's own draw 87% / 95% (26/30, 19/20) | M04, M05 |
| Coverage, lines / branches | 90% | top 100% / 99.8%, partition 100% / 99.6% | V01 |
| Partition size (synthesis) | 24,000 est.; lock 48,000 x 1.5 | 45,872 instances | P04 |
| Top own size (synthesis) | 18,000 est.; lock 36,000 x 1.5 | 57,813 instances, 53,390 without buffers and ties | T04 |
| Partition setup WNS at placement, clk_core / clk_half / clk_qtr | >= 0 | -0.4 / +219 / +57 ps (recovered by the tree stage: +10.1 / +86.8 / +23.8 ps) | P09, C11 |
| Top setup WNS at placement, clk_core / clk_half / clk_qtr | >= 0 | -29.0 / +263 / +109 ps, with 5,338 port buffers | T07 |
| Partition after global route: setup SS / hold FF, overflow | >= 0, 0 | +8.6 / +65.4 / +23.7 ps, hold -4.4 ps (one endpoint), no overflow, utilization 57.3% | R04 |
| Partition routed: setup SS / hold FF, DRC, antennas | >= 0, 0, 0 | +14.9 / +59.8 / +7.3 ps, hold -11.2 / -6.6 / -3.9 ps (own extraction, no ECO), 0 violations after 7 passes (2 h 43 min at 8 threads), 0 antenna violations, utilization 57.3% | R04, F04 |
| Partition sign-off: setup / hold, worst of both modes | >= 0 | +7.3 ps / -11.6 ps (FF, shift); 628 and 742 of 39,425 endpoints miss hold at FF | SG6 |
| Partition static IR drop, power | 0.5% | 0.26% on VDD, 0.31% on VSS, 32.0 mW on the workload | SG5, SG6 |
| Partition DRC, LVS | clean | pass (DRC on the command's sampled windows; LVS traced metal to the cells' pins, the kit has no LVS deck) | SG5, SG6 |
| Top detailed route | 0 violations | 3,363 after two passes (26,262 after the first; 236 shorts), no antenna violation | R03 |
| Top finished: setup SS / hold FF (own extraction) | >= 0 | -118.4 / +81.1 / -10.2 ps, hold -461.3 / -225.1 / -225.4 ps, 3,927,610 fillers, GDS and views built | F02 |
| Flat timing, both routed levels | >= 0 | setup -87.5 ps (SS, clk_core), hold -653.0 ps (SS) and -461.3 ps (FF) in both modes; 50 drivers without parasitics (limit 10) | F02 |
| Top global route | 0 overflow | 0 on the rebuilt top's tree database with every port buffered in the rows below the partitions (trial); 1.77 million in R03a before the rows | R05a, R03a |
| Starting utilization (floorplan) | 53% | 52.6% partition, 52.9% top | P06, T05 |
| Utilization after placement | | 53.9% partition, 53.5% top | P09, T07 |
| Utilization after the clock tree and hold repair | | 56.9% partition, 54.7% top | C11, C12 |
| Plain channels between partitions | <= 12 um | 11.66 um without rows (the 12 um setting on the 0.432 um macro grid) | T07 |
| SLVT share | <= 35% of instances | 2.0% partition (finished), 1.6% top (placed), from the flow's summaries | F04, T07 |
| Scan chains | about 1,000 flops at most | 24 a level, longest 831 (partition) and 806 (top), stitched by clock branch | P09, T07 |
| Scan shift simulation | every chain shifts | 24 of 24 on the rebuilt finished partition (F04); 120 of 120 on the flat finished top of the earlier flow (F02) | F04, F02 |
| Reset: no unknown control output (four-state) | none | none after rst_n and each domain reset (RTL) | `make four-state` |
| Divided edges on clk_core edges after reset and shift | all | all (RTL) | `make clock-phase` |
| Insertion delay, skew (finding R6) | 600 / 710 ps, 100 ps | flat on both routed levels, SS: insertion 957.1 / 1,054.9 / 1,204.9 ps; skew within each clock 770.2 / 137.8 / 434.6 ps, between clk_core and the divided clocks 147.6 to 410.1 ps | F02 |
| Idle power | <= 15% of load | 11.63% flat on both finished levels with SPEF (partition alone 4.16%) | F02 |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.26% VDD, 0.31% VSS; top not measured | SG6 |
| Sign-off, both levels, both modes | SIGNOFF PASS | partition: SIGNOFF OPEN, 24 checks passed, 3 open (SG6); top: no verdict on the earlier flow (SG3), the rebuilt top not yet routed | SG6, SG3 |

## What is closed and what is open

Closed:
- Specification, interface, review table (R1 to R18), integration notes
  (doc/). RTL freeze, with the outlines of both levels.
- Reference model and self-checking bench; all 12 runs pass with the port
  rate at 100%. The mutant and coverage bars pass.
- Constraints of both levels in `func` and `shift`. `signoff run --early`
  passes on the placed partition and on the top's netlist.
- Synthesis, floorplan, scan swap and stitching by clock branch, SRAM and pin
  placement, power grid and placement of both levels, with the top placed on
  an abstract of the placed partition and a buffer at every top port.
- The partition, rebuilt on the current flow, through to GDS and hand-off
  views (LEF, Liberty at three corners one session each, netlist, SPEF, SDC
  of both modes): routed with no detailed-routing or antenna violation, its
  24 chains shifting on the finished netlist (F04). In its sign-off run
  (SG5) setup, IR drop, DRC, LVS, power, crossings, equivalence, the RTL
  comparison, port buffers, gate-level simulation, the bench, coverage and
  its own mutant draw pass.
- The top of the earlier flow through fill, GDS and hand-off views (F02),
  with its 120 flat chains shifting on the finished databases, and idle
  power at 11.6% of the workload's, flat on both finished levels.
- Own checks written, each seen to fail on a bad input: flat timing, clock
  tree, four-state reset, clock phase, utilization, Vt mix, idle power, scan
  shift.

Open (see `signoff/pending` and `runs/`):
- The clock trees. The partition's own tree puts its clk_core registers at
  246 to 448 ps (C11) against its 250 ps share; the path of a median
  register runs through two clock gates and seven buffer levels. The top's
  trunks (CT3, C12) bring its registers to a median of 886 / 925 / 939 ps and
  the partitions' pins to 492 to 552 ps, still well over 600 / 710 ps. The
  next steps are a shallower partition tree, shallower gated trees in the
  X-port slices, and a balance that closes gaps of 300 to 500 ps.
- Hold at FF. The partition misses by up to 11.6 ps without its ECO's
  repairs (SG5), which were turned off when the incremental detailed route of
  E01 met as many violations as a whole route; with far fewer hold buffers
  the ECO is worth another try. The top misses by 225.9 ps after its tree
  stage (C12).
- The partition's clock slew at TT (75.6 ps against 60 ps at 67 pins), one
  port register's skew (65.3 ps against 48.8 ps) and six slew misses at SS up
  to 337.7 ps.
- The rebuilt top's routing, finishing and sign-off run. The last top
  sign-off run (SG3, on the earlier flow, runs/sg3-top-signoff.rst) had no
  verdict: slack and electrical failed, the RTL comparison failed on 36
  recoded registers (synthesis runs with `-nofsm` since), and DRC found 157
  markers where its detailed route had been stopped.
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
