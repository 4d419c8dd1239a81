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

**Status: the partition is signed off (SIGNOFF PASS, SG19); the top is not.** The RTL changed after its freeze, for failing
tests, at commits `f1660b0` to `670ea55` and `7d3d1d8`: the first stage now retires the
rows of frames that the reader passes, and a write waits on a frame until
its last row is read and while it is four or more frames ahead of the
reader, and a burst cut by a retirement between its beats makes no row
valid; a relock on the port's own sequence keeps the rows, and a relock
during a pending jump restarts again; `ing<p>_ready` falls before the
clk_qtr reset acts; the top's clk_core and clk_half logic is held in reset
with the partitions; the phase trackers keep their phase through a domain
reset and first-stage reads run to their end; and the allocator is a
wrapped wavefront, so the ports keep one beat per cycle with the F-engines
offset in time. Each has a directed part in the bench that fails on the
RTL before it (B04, B05, B06); all twelve runs pass on the mended RTL, with
coverage and the mutant bars (M06). The commit messages give each cause;
`runs/b04-r15-r16-mended-rtl.rst` gives the runs.

The current RTL was laid out again. The partition ran from its sources
(P12, C26, R18, F13 at `ab6edbe`, with the RTL of `7d3d1d8` and the flow
of `178f3d1`): a clean detailed route in seven passes, no antenna
violation, and GDS and hand-off views. Its first whole sign-off run (SG16)
missed hold at FF by 1.2 ps on 8 of 39,946 endpoints. The ECO stage now
mends such misses by threshold-voltage swaps, which move no wire: 189
cells of the hold paths, most of them scan flops, went from LVT to RVT
(F15, `7ad700d`). The whole sign-off run on F15 (SG19) ends SIGNOFF PASS
with 27 checks passed: setup +12.4 ps, hold +3.0 ps at FF in both modes,
port skew, clock slew, IR drop, DRC, LVS, the bench, coverage and both
mutant bars. `runs/e07-f15-sg19-partition-vt-eco.rst` gives these runs.

The top's own RTL is the same at `178f3d1`
and `7d3d1d8`, since its synthesis holds the partition as a black box, so
its routed R17 was finished (F14) and read by a whole sign-off run (SG17)
with F13's views and GDS. The top misses setup on clk_core (-44.7 ps, the
divider's synchroniser into its counter) and on clk_half (-43.4 ps), and
misses hold at every corner. X05 and X06 show where:
3,398 endpoints of the X-port gearboxes from clk_core into clk_qtr (worst
-115.6 ps at FF), behind a gated clk_qtr subtree whose upper net is 255 um
long. `runs/p12-r18-f13-sg16-f14-sg17-current-rtl.rst` gives these runs.

The top's tree was then reworked at the tree stage (trials C27a to C27d):
long branch-level nets are split, the gates drive their first branch level
themselves, and the X-port registers that launch into the egress aim at
clk_qtr. In the flow (C28) the balanced targets fell from 880.3 / 930.3 /
930.3 ps to 784.6 / 834.6 / 834.6 ps and setup is met after the tree, but
hold still misses at FF after the tree stage's capped hold passes (1,902
endpoints, worst -54.6 ps, X09). A hold session on the
global route (R19) ran 75 minutes without ending its first pass and was
stopped. R20 routed C28 without such sessions and was stopped in its
first detailed pass. With the SRAM clock buffers at their pins (C29) and a
design-wide slew limit that reaches the partitions' input pins, the global
route R21 reads hold at FF of -38.0 / -44.1 / -50.7 ps worst and -8.4 /
-1.6 / -24.6 ns in all, against -88.6 / -50.0 / -72.4 ps and -66.1 ns on
clk_qtr before, and setup -1.2 / +12.6 / +8.8 ps. The top has not been
detail-routed, finished or signed off on the reworked tree. `runs/c27-top-tree-trials.rst`, `runs/x09-top-hold-after-c28.rst` and
`runs/c28-r19-top-tree-route.rst` give these runs.

The finished databases and sign-off runs before these changes are of the
RTL of `fb691ad` (the partition's F09 and SG11, the top's F10, SG13 and
SG8) or of `178f3d1` (R16, F12, SG15). They no longer stand for the
design; their figures are kept in the table below, marked with the RTL
they read.

## Targets and results

Figures come from the runs named in the last column; `runs/README.rst` gives
the commit of each run, and the records beside it the reports. Placement
timing is at SS with ideal clocks, 5% derates and the specification's
uncertainty. Top placement figures rest on the placed partition's abstract and are
estimates. Runs marked (fb691ad) read layouts of the RTL before the mends.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Port rate, smallest of 8 ports | 100% | 100%, also with the F-engines offset by 0, 100, 200 and 300 clk_qtr cycles (`port_skew`) | B05 |
| CI from a clean clone | passes | 7 of 7 steps in 17 minutes, with the planted-fault check (1eb6e47) | CI27 |
| Bench runs | all pass | 12 of 12 on the current RTL and bench (M10); 10 of the 12 fail on the RTL of `fb691ad`; `egress_stall` fails on the planted fault of the reader's SRAM flag | M10, B04 |
| Mutants caught, all / control | 85% / 70% | top's draw 90% / 90% (27/30, 18/20); partition's own draw 86.7% / 90% (26/30, 18/20) | M10 |
| Coverage, lines / branches | 90% | top 100% / 99.6% (M10); partition 100% / 99.62% (SG19) | M10, SG19 |
| Partition size (synthesis) | 24,000 est.; lock 48,000 x 1.5 | 50,002 cells (45,640 at `fb691ad`) | P12 |
| Top own size (synthesis) | 18,000 est.; lock 36,000 x 1.5 | 57,813 instances, 53,390 without buffers and ties | T04 (fb691ad) |
| Partition setup WNS at placement, clk_core / clk_half / clk_qtr | >= 0 | +14.0 / +131.2 / +37.9 ps (after the tree stage: +14.7 / +46.9 / +41.4 ps) | P12, C26 |
| Top setup WNS at placement, clk_core / clk_half / clk_qtr | >= 0 | +8.4 / +206.0 / +67.9 ps (after the tree stage: +6.4 / +13.1 / +9.4 ps; C25, the tree of R17, -55.2 / +10.9 / +10.1 ps) | T10, C28, C25 |
| Partition after global route: setup SS / hold FF, overflow | >= 0, 0 | +6.4 / +35.0 / +25.0 ps; hold +4.9 / +5.0 / +5.0 ps after the sessions at FF alone (2,701 func, 709 shift buffers); no overflow; utilization 58.2% | R18 |
| Partition routed: setup SS / hold FF, DRC, antennas | >= 0, 0, 0 | +26.3 / +33.2 / +11.8 ps, hold -1.2 / -1.0 / -0.5 ps (own extraction, both corners in one session, no ECO); 0 violations after 7 passes (1 h 45 min); 0 antenna violations | R18, F13 |
| Partition ECO: hold FF after the threshold-voltage swaps | >= 0 | +3.0 / +3.1 / +3.0 ps (189 swaps, no wire changed), setup unchanged | F15 |
| Partition sign-off: setup / hold, worst of both modes | >= 0 | +12.4 ps / +3.0 ps (FF, func and shift; SS +3.3 ps, TT +4.1 ps) | SG19 |
| Partition clock slew at TT, port skew at SS | 60 ps, 48.8 ps (clk_core) | 55.3 ps; 36.3 ps (0 of 298 port registers over) | SG19 |
| Partition static IR drop, power | 0.5% | 0.37% on VDD, 0.38% on VSS, 32.4 mW on the workload | SG19 |
| Partition DRC, LVS | clean | pass (DRC on the command's sampled windows; LVS traced metal to the cells' pins, the kit has no LVS deck) | SG19 |
| Top detailed route | 0 violations | 0 after nine passes (29,573 after the first), 0 antenna violations | R17 |
| Top finished: setup SS / hold FF (own extraction) | >= 0 | -44.7 / -43.4 / +14.1 ps, hold -48.9 / -144.6 / -224.8 ps (both corners in one session), 17 slew pins over 320 ps at SS | F14 |
| Flat timing, both routed levels | >= 0 | func: setup -44.7 ps (SS, clk_core), hold -136.2 ps (SS, clk_half) and -115.6 ps (FF, clk_qtr); shift: hold -220.5 ps (SS) and -138.5 ps (FF); 5 drivers without parasitics (limit 10) | X06 |
| Top global route | 0 overflow | 0 (M2 15.7%, M3 15.0%); 1.77 million in R03a before the rows below the partitions | R05, R03a (fb691ad) |
| Starting utilization (floorplan) | 53% | 52.6% partition, 52.9% top | P06, T05 (fb691ad) |
| Utilization after placement | 52.5% to 53.5% (`make utilization`) | 53.9% partition (misses: its port buffers came after the core was sized), 53.5% top | P09, T07 (fb691ad) |
| Utilization after the clock tree and hold repair | | 57.3% partition after the tree, 58.2% after the route's hold sessions (C26, R18); 54.3% top (F14) | C26, R18, F14 |
| Plain channels between partitions | <= 12 um | 11.66 um without rows (the 12 um setting on the 0.432 um macro grid) | T07 (fb691ad) |
| SLVT share | <= 35% of instances | `make vt-mix` on the placed levels: 2.3% partition, 1.6% top; flow summaries of the finished levels: 2.0% partition, 1.5% top | P09, T07, F04, F05 (fb691ad) |
| Scan chains | about 1,000 flops at most | 24 a level, longest 831 (partition) and 806 (top), stitched by clock branch | P09, T07 (fb691ad) |
| Scan shift simulation | every chain shifts | 24 of 24 on the finished partition (F15); 120 of 120 flat on the finished top and partitions (F05, fb691ad) | F15, F05 |
| Reset: no unknown control output (four-state) | none | none after rst_n and each domain reset (RTL) | `make four-state` |
| Divided edges on clk_core edges after reset and shift | all | all (RTL) | `make clock-phase` |
| Insertion delay, skew (finding R6) | 600 / 710 ps, 100 ps | flat on both routed levels, SS: insertion 936.5 / 987.0 / 970.2 ps; skew within each clock 756.7 (the divider's counter) / 136.5 / 97.0 ps, between clocks up to 159.7 ps (clk_qtr into an SRAM's clk_core pin) | X06 |
| Idle power | <= 15% of load | 19.74% flat on both finished levels with SPEF (the top's clock network 15.95 of its 17.90 mW idle); partition alone 4.29% | F05, F04 (fb691ad) |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.37% VDD, 0.38% VSS (SG19); top 1.34% VDD (9.41 mV), 1.30% VSS (9.13 mV), supplies ideal at their M9 pins (F05, fb691ad) | SG19, SG8 (fb691ad) |
| Sign-off, both levels, both modes | SIGNOFF PASS | partition: SIGNOFF PASS, 27 checks passed (SG19, on F15); top: SIGNOFF FAIL, 24 checks passed; slack fails, drc fails on a stale pending row (no marker; removed since), levels finds no partition run of its own for the GDS; electrical and clocks open; routing passes (SG17) | SG19, SG17 |

## What is closed and what is open

Closed:
- Specification, interface, review table (R1 to R18), integration notes
  (doc/), brought to the mended RTL. RTL freeze, with the outlines of both
  levels; the mends since then each answer a failing test.
- Reference model and self-checking bench; all 12 runs pass on the mended
  RTL with the port rate at 100%, and each mend has a directed part that
  fails on the RTL of `fb691ad` (B04, B05). Coverage and both mutant
  draws pass on the current bench (M10).
- Planted faults: the sign-off's `faults` check plants each one-line fault
  of `signoff/corner_turn.toml` in a copy of the project and requires the
  named bench run to fail. One is listed, `reader_second` in
  `xport_reader.sv` taken from the last beat only when it is both in
  flight and repeated; `egress_stall`, whose last part stalls each egress
  port with its reader on the last beat of a frame's first SRAM, fails on
  it (M10). `make ci` runs the check.
- Constraints of both levels in `func` and `shift`. `signoff run --early`
  passes on the placed partition and on the top's netlist.
- Synthesis, floorplan, scan swap and stitching by clock branch, SRAM and pin
  placement, power grid and placement of both levels, with the top placed on
  an abstract of the placed partition and a buffer at every top port.
- The partition of the current RTL, signed off: SIGNOFF PASS in both
  modes (SG19). It was laid out from its sources (P12, C26, R18) with no
  detailed-routing or antenna violation, its last hold misses were mended
  by threshold-voltage swaps (F15), and it has GDS and hand-off views
  (LEF, Liberty at three corners one session each, netlist, SPEF, SDC of
  both modes). Its 24 chains shift on the finished netlist
  (`make scan-shift-ingress_port SCAN_STAGE=final`, F15).
- The top through its tree, routing, fill, GDS and hand-off views (C25,
  R17, F14) with the partition's F13 views and GDS, and a whole sign-off
  run on it (SG17). The top has not been finished or signed off with F15's
  views and GDS.
- Own checks written, each seen to fail on a bad input: flat timing, clock
  tree, four-state reset, clock phase, utilization, Vt mix, idle power, scan
  shift.

Open (see `signoff/pending` and `runs/`):
- The top's sign-off (SG17, SIGNOFF FAIL): its levels check wants a
  passing run of the partition on the same GDS and RTL, and SG16 failed.
  SG19 passes, but on F15's GDS, which the top has not yet been run
  with. Also setup on clk_core (-44.7 ps, the divider's
  synchroniser into its counter) and clk_half, hold at every corner in both
  modes, and slew. Most of the hold misses are the X-port gearboxes from
  clk_core into clk_qtr (3,398 endpoints, X05), behind a gated clk_qtr
  subtree whose upper net is 255 um long and whose leaf nets run on M2
  and M3.
- The top after the reworked tree (X09, on C28 and R20's global route):
  hold at FF alone misses at 2,856 endpoints (-88.6 ps), most of them
  u_port3's and u_port2's ingress inputs and the X-port gearbox into
  clk_qtr. The partition's views carry no slew limit at their input pins,
  so the top's repair leaves 88 of them over 320 ps, and scan_in[119]
  into u_port3 misses setup by 193.4 ps on the global route. C29 and R21
  put the SRAM clock buffers at their pins and a slew limit on the whole
  design; on R21's global route hold still misses by up to 50.7 ps
  (-34.6 ns in all), and the detailed route, finish and sign-off of the
  top on this tree are still to run.
- The partition's tree stage does not repeat exactly. Run again twice on
  P12's placement (X08), it gave 3,667 hold buffers against C26's 3,657 and
  latencies within 0.3 ps, so `make` from the sources gives a partition
  that differs slightly from the signed-off F15. The two reruns, one with
  the split code that the top now shares, agree in every report.
- The partition's mutant survivors: six stand (M10), four of them by
  reasoning only, and one in control (a ring compare of row (2, 17)) may
  be reachable and has no test.
- A relock back that meets the reader in mid-block leaves a number of
  rows read as missing that depends on the reader's phase (seven more than
  the model in one probe); the documents leave it open, and the bench does
  not check that count exactly.
- The clock trees. Flat on both routed levels (X06 on F14 and F13),
  insertion is 936.5 / 987.0 / 970.2 ps at SS against 600 / 710 ps, and
  skew within clk_core 756.7 ps (the divider's counter, clocked at the head
  of the trunk) against 100 ps; between clocks up to 159.7 ps.
- Idle power at 19.74% flat against 15% (F05, fb691ad; not measured on the
  current layout): the top's clock network draws 15.95 of its 17.90 mW
  when idle.
- Placed utilization: 53.72% for the partition (P12) and 53.51% for the
  top (T10), against 52.5% to 53.5% (X07).
- Partition size is about twice the requirements' estimate of 24,000
  instances, and STREAMS barely moves it (see the specification's sizes).

## Using the repository

The checks use the installed tools `signoff` (the project's sign-off command),
`yosys` with `read_slang`, `openroad`, `verilator`, `iverilog` and `klayout`,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage; the partition's flow through placement with scan and the floorplan check; the top's synthesis; the four-state and clock-phase simulations; `signoff run --early` on both levels; and the planted faults (`--only faults`) |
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
