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

**Status: not signed off.** The RTL changed after its freeze, for failing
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

The mended RTL was laid out again from its sources at `178f3d1` (partition
P11, C24, R16; top T10, C25, R17), whose RTL differs from the current one
only in the enable of one register of the stream aligner (`7d3d1d8`), so
both levels must be laid out once more. Both routed clean (R16 in eight
passes, R17 in nine, no antenna violation). The partition was finished
(F12), and sign-off's timing and routing checks on it (SG15) find routing
clean, setup met (+11.4 ps), port skew met, hold missing by up to 4.3 ps
on a scan input's path and three shift paths, and one slew pin 2.8 ps
over. Neither level of the current RTL has been finished or signed off,
and the top of `178f3d1` was not finished. At placement the top now meets setup on
clk_core (+8.4 ps, T10; T07 missed by 29.0 ps on the allocator's loop),
and after its tree the worst clk_core paths are the divider's counter
(-55.2 ps) and a clock-gate enable (-32.1 ps, C25). The partition's hold
repaired before the detailed route was carried through routing for the
first time on the RTL of `fb691ad` (R15, F11): a clean detailed route in
seven passes and 1 h 38 min, and, in sign-off's timing checks (SG14),
setup met and hold missed only on the receiver's head beat into the
stream aligner's header registers (-7.4 ps at FF on 5 endpoints, -1.0 ps
at TT), which the flow now repairs with more uncertainty (`178f3d1`).

The finished databases and sign-off runs before these changes are of the
RTL of `fb691ad` and no longer stand for the design: the partition's F09
and SG11 (SIGNOFF FAIL, 25 checks passed) and the top's F10 (routed clean,
R13) with SG13's layout checks and SG8's whole run on F05. Their figures
are kept in the table below, marked with the RTL they read, and the rows
of `signoff/pending` still name them.

## Targets and results

Figures come from the runs named in the last column; `runs/README.rst` gives
the commit of each run, and the records beside it the reports. Placement
timing is at SS with ideal clocks, 5% derates and the specification's
uncertainty. Top figures rest on the placed partition's abstract and are
estimates. Runs marked (fb691ad) read layouts of the RTL before the mends.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Port rate, smallest of 8 ports | 100% | 100%, also with the F-engines offset by 0, 100, 200 and 300 clk_qtr cycles (`port_skew`) | B05 |
| CI from a clean clone | passes | 6 of 6 steps in 68 minutes at low priority beside both detailed routes (81707d4) | CI22 |
| Bench runs | all pass | 12 of 12 on the mended RTL; 10 of the 12 fail on the RTL of `fb691ad` | B05, B04 |
| Mutants caught, all / control | 85% / 70% | top's draw 90% / 85% (27/30, 17/20); partition's own draw 80% / 85% (24/30, 17/20), which misses its first bar | M08 |
| Coverage, lines / branches | 90% | top 100% / 99.6% | M08 |
| Partition size (synthesis) | 24,000 est.; lock 48,000 x 1.5 | 49,713 cells (45,640 at `fb691ad`) | P11 |
| Top own size (synthesis) | 18,000 est.; lock 36,000 x 1.5 | 57,813 instances, 53,390 without buffers and ties | T04 (fb691ad) |
| Partition setup WNS at placement, clk_core / clk_half / clk_qtr | >= 0 | +17.2 / +187.5 / +40.3 ps (after the tree stage: +8.3 / +60.7 / +42.0 ps) | P11, C24 |
| Top setup WNS at placement, clk_core / clk_half / clk_qtr | >= 0 | +8.4 / +206.0 / +67.9 ps (after the tree stage: -55.2 / +10.9 / +10.1 ps, the divider's counter) | T10, C25 |
| Partition after global route: setup SS / hold FF, overflow | >= 0, 0 | +26.2 / +40.2 / +14.2 ps, hold -1.1 / +5.0 / +5.3 ps after 2,379 hold buffers (the first-stage write registers repaired at 24 ps of hold uncertainty), no overflow, utilization 58.2% | R12 (fb691ad) |
| Partition routed: setup SS / hold FF, DRC, antennas | >= 0, 0, 0 | +18.7 / +54.8 / +4.7 ps, hold -2.4 / -3.1 / +1.9 ps (own extraction, both corners in one session, no ECO), 0 violations after 7 passes, 0 antenna violations, utilization 58.2% | R12, F09 (fb691ad) |
| Partition routed with hold repaired before the detailed route | >= 0, 0, 0 | global route then hold sessions at FF alone: +5.0 / +5.0 / +5.2 ps (2,214 func, 309 shift buffers); 0 violations after 7 passes in 1 h 38 min, 0 antenna violations; finished +14.0 / +60.7 / +15.1 ps setup; sign-off's timing checks: setup +11.5 ps, hold -7.4 ps at FF on 5 endpoints and -1.0 ps at TT on 2, all into u_stream_align.hdr_*_reg, port skew 56.9 ps | R15, F11, SG14 (fb691ad) |
| Partition routed and finished at `178f3d1`, sign-off's timing checks | >= 0, 0 | clean detailed route in 8 passes, no antenna violation; setup +11.4 ps; hold -4.3 ps at FF (scan_in[10], 5 endpoints), -2.1 / -1.7 ps at SS / TT, -1.5 ps in shift; port skew met; 1 slew pin at 322.8 ps | R16, F12, SG15 |
| Partition sign-off: setup / hold, worst of both modes | >= 0 | +1.3 ps / -6.3 ps (FF, shift); 6 func and 8 shift endpoints of 39,425 miss hold at FF, all on input ports (scan_in[4] -4.7 ps, rst_qtr_n -6.3 ps) | SG11 (fb691ad) |
| Partition clock slew at TT, port skew at SS | 60 ps, 48.8 ps (clk_core) | 58.2 ps (u_link_tx.word_select[50]_reg); 53.5 ps at 1 of 297 port registers (g_transpose[3].u_transpose.row_data[107]_reg), 42.5 ps at TT | SG11 (fb691ad) |
| Partition static IR drop, power | 0.5% | 0.30% on VDD, 0.30% on VSS, 31.9 mW on the workload (F09) | SG11 (fb691ad) |
| Partition DRC, LVS | clean | pass (DRC on the command's sampled windows; LVS traced metal to the cells' pins, the kit has no LVS deck) | SG10, SG11 (fb691ad) |
| Top detailed route | 0 violations | 0 after seven passes (30,639 after the first), 0 antenna violations, not yet finished (R13); the finished F05 and F07 keep 4,122 and 4,263 after two passes | R13, R05, R07 (fb691ad) |
| Top finished: setup SS / hold FF (own extraction) | >= 0 | -59.8 / +63.4 / -17.0 ps, hold -82.2 / -106.8 / -217.6 ps (both corners in one session), 429,950 fill cells, GDS built, views not written | F10 (fb691ad) |
| Flat timing, both routed levels | >= 0 | func: setup -59.8 ps (SS, clk_core), hold -159.4 ps (SS, clk_qtr) and -125.3 ps (FF); shift: hold -207.6 ps (SS) and -125.9 ps (FF); 4 drivers without parasitics (limit 10) | X03 (F10, F09) (fb691ad) |
| Top global route | 0 overflow | 0 (M2 15.7%, M3 15.0%); 1.77 million in R03a before the rows below the partitions | R05, R03a (fb691ad) |
| Starting utilization (floorplan) | 53% | 52.6% partition, 52.9% top | P06, T05 (fb691ad) |
| Utilization after placement | 52.5% to 53.5% (`make utilization`) | 53.9% partition (misses: its port buffers came after the core was sized), 53.5% top | P09, T07 (fb691ad) |
| Utilization after the clock tree and hold repair | | 57.5% partition (C20), 54.3% top (C21) | C20, C21 (fb691ad) |
| Plain channels between partitions | <= 12 um | 11.66 um without rows (the 12 um setting on the 0.432 um macro grid) | T07 (fb691ad) |
| SLVT share | <= 35% of instances | `make vt-mix` on the placed levels: 2.3% partition, 1.6% top; flow summaries of the finished levels: 2.0% partition, 1.5% top | P09, T07, F04, F05 (fb691ad) |
| Scan chains | about 1,000 flops at most | 24 a level, longest 831 (partition) and 806 (top), stitched by clock branch | P09, T07 (fb691ad) |
| Scan shift simulation | every chain shifts | 24 of 24 on the finished partition (F04, F06, F08, F09); 120 of 120 flat on the finished top and partitions (F05) | F09, F05 (fb691ad) |
| Reset: no unknown control output (four-state) | none | none after rst_n and each domain reset (RTL) | `make four-state` |
| Divided edges on clk_core edges after reset and shift | all | all (RTL) | `make clock-phase` |
| Insertion delay, skew (finding R6) | 600 / 710 ps, 100 ps | flat on both routed levels, SS: insertion 922.0 / 971.1 / 961.6 ps; skew within each clock 738.2 (the divider's counter) / 148.2 / 103.2 ps, between clk_core and the divided clocks 76.8 to 202.4 ps | X03 (F10, F09) (fb691ad) |
| Idle power | <= 15% of load | 19.74% flat on both finished levels with SPEF (the top's clock network 15.95 of its 17.90 mW idle); partition alone 4.29% | F05, F04 (fb691ad) |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.29% VDD, 0.30% VSS (F08); top 1.34% VDD (9.41 mV), 1.30% VSS (9.13 mV), supplies ideal at their M9 pins (F05) | SG10, SG7b, SG8 (fb691ad) |
| Sign-off, both levels, both modes | SIGNOFF PASS | partition: SIGNOFF FAIL, 25 checks passed, clocks failing on a stale pending row (since removed) and port skew 53.5 ps at 1 register against 48.8 ps, slack open on input-port hold (SG11, F09); top: SIGNOFF FAIL, 22 checks passed, routing and clocks fail, drc, lvs, slack, electrical and levels open (SG8, F05 on F04's views) | SG11, SG8 (fb691ad) |

## What is closed and what is open

Closed:
- Specification, interface, review table (R1 to R18), integration notes
  (doc/), brought to the mended RTL. RTL freeze, with the outlines of both
  levels; the mends since then each answer a failing test.
- Reference model and self-checking bench; all 12 runs pass on the mended
  RTL with the port rate at 100%, and each mend has a directed part that
  fails on the RTL of `fb691ad` (B04, B05). Coverage and the top's mutant
  bars pass (M06, M08).
- Constraints of both levels in `func` and `shift`. `signoff run --early`
  passes on the placed partition and on the top's netlist.
- Synthesis, floorplan, scan swap and stitching by clock branch, SRAM and pin
  placement, power grid and placement of both levels, with the top placed on
  an abstract of the placed partition and a buffer at every top port.
The next two items are of the RTL of `fb691ad`, before the mends:
- The partition, rebuilt on the mended leaf balance (C20, R12, F09), through
  to GDS and hand-off views (LEF, Liberty at three corners one session
  each, netlist, SPEF, SDC of both modes): routed with no detailed-routing
  or antenna violation. In its sign-off run (SG11) setup, clock slew,
  electrical, IR drop, DRC, LVS, routing, power, crossings, equivalence,
  the RTL comparison, gate-level simulation, the bench, coverage and its
  own mutant draw pass. Its 24 chains shift on the finished netlist
  (`make scan-shift-ingress_port SCAN_STAGE=final`, F09).
- The top through its tree, routing, fill, GDS and hand-off views (C13,
  R05, F05, on F04's views), with its 120 flat chains shifting on the
  finished databases of both levels. Its whole sign-off run (SG8) reached a
  verdict in 2 h 37 min; in it the RTL comparison, port buffers,
  crossings, equivalence, power, IR drop, the grid, the SDC checks,
  gate-level simulation, the bench, coverage and its mutant draw pass.
- Own checks written, each seen to fail on a bad input: flat timing, clock
  tree, four-state reset, clock phase, utilization, Vt mix, idle power, scan
  shift.

Open (see `signoff/pending` and `runs/`):
- The mended RTL's layout: both levels are being routed again from their
  sources (R16, R17); neither is finished or signed off, and the sign-off
  runs at both levels in both modes still have to be made on it. The rows
  of `signoff/pending` still name the runs on the RTL of `fb691ad`.
- The partition's own mutant draw catches 24 of 30 against a bar of 26 on
  the current RTL (M08; M07: 22). The survivors in the first stage's row-state
  updates and retirement, the reader's skipped-frame tags and the link
  transmitter need better tests. The top's draw leaves survivors that
  cannot show in a zero-delay simulation or were not reached (M08).
- A relock back that meets the reader in mid-block leaves a number of
  rows read as missing that depends on the reader's phase (seven more than
  the model in one probe); the documents leave it open, and the bench does
  not check that count exactly.
- The clock trees. Flat on both routed levels (X03 on F10 and F09),
  insertion is 922 / 971 / 962 ps against 600 / 710 ps and skew up to
  738 ps (the divider's counter) against 100 ps. The
  partition's tree puts its median clk_core register at 324 ps (C16)
  against its 250 ps share. At the top, CT6 (merged) leaves no register
  100 to 400 ps early, but the divided clocks, behind the divider's flop
  and the far trunk, set every register's target near 900 ps at SS. The
  top was routed and finished on CT6's tree (R07, F07: 4,263 violations
  after two passes, hold at FF down to -230 ps); no sign-off run has read
  F07.
- Hold at every corner at the top (SG8: -183.7 ps at SS, -115.9 ps at FF,
  thousands of endpoints). In CT6 most of the misses that the tree stage
  leaves are the X-port gearboxes from clk_core into clk_qtr, 4,334
  endpoints, where the derates on two separate trees of about 900 ps take
  the margin. The partition, with hold repaired before the detailed route,
  missed by up to 7.4 ps at FF on 5 endpoints into the stream aligner's
  header registers (SG14, fb691ad), which the flow now repairs with more
  uncertainty; not yet seen through sign-off.
- The top's detailed route: the finished F05 stopped after two passes with
  4,122 violations, on which SG8 finds 324 shorts, 138 in LVS (one between
  VDD and VSS) and 288 DRC markers. Five passes came down to 7 violations
  (R09a), but that database was lost. R13 routed clean in seven passes
  and F10 finished it; sign-off's routing and LVS checks pass on F10
  (SG13), but no whole sign-off run has read it yet.
- The top's port skew at the divider's counter (688 ps against 48.8 ps)
  and its clock slew at TT (164.7 ps at 207 pins) (SG8).
- Idle power at 19.74% flat against 15% (F05): the top's clock network draws
  15.95 of its 17.90 mW when idle.
- The partition's port skew at SS, 53.5 ps against 48.8 ps at one
  transpose register (SG11); the top's 21 slew misses at SS up to 407 ps
  (SG8).
- The partition's placed utilization, 53.92% against 52.5% to 53.5%.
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
