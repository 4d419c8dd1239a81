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
levels have been carried to GDS and hand-off views and through whole
`signoff run`s. Every failing item that a run reported is listed in
`signoff/pending`.

The partition was last built on the tree stage of `5a9c4a5`, whose leaf
balance no longer delays gated branches a second time (CT8), and routed,
finished and signed off without an ECO (C20, R12, F09, SG11, commits
`187764b` and `2729b07`; `runs/c20-r12-f09-sg11-partition-ct8.rst`).
R12 routed clean in seven passes (3 h 22 min), with no antenna violation.
Its sign-off run SG11 ends in SIGNOFF FAIL with 25 checks passed: clocks
fail only on a pending row with nothing left under it (the clock slew at
TT now passes; the row is removed), and the port skew is 53.5 ps at one
register against 48.8 ps (SG10: 96.7 ps at seven). Slack is open: setup
is met (+1.3 ps on a scan input's port path, +22.0 ps elsewhere), and hold
misses at FF on input-port paths alone, -4.7 ps in func (scan_in[4], 6
endpoints) and -6.3 ps in shift (rst_qtr_n, 8 endpoints). The ECO that
would repair them (`187764b`: hold at the fast corner alone, which reads
the func path as sign-off does) is written but was turned off for this
build, since its whole-die detailed route and a sign-off run did not both
fit in the session. In shift, sign-off counts rst_qtr_n's input delay from
a register behind two clock gates (180.6 ps at FF on F09), where the flow's
session, which reads the SDC with the scan controls held, took an ungated
register (rst_half_pipe[4]_reg, 193.0 ps on F09): the flow reads +6.0 ps
where sign-off reads -6.3 ps, and the 12.4 ps between the two reference
pins is the whole gap. The flow's shift sessions now read the SDC with
them free and read that path as sign-off does (G02, `9168b08`). Only the
partition's tree stage has run with it (C22: 1,652 shift hold buffers
where C20 had 897); it was not routed.

The top's tree was rebuilt on the new partition (C21) and repeated C19
within a few picoseconds.

Commit `4dc9203` turned the partition's ECO on, on R12's routed database
(E06, `runs/e06-r13-r14a-hold-before-detail.rst`). Its func hold pass at
the fast corner alone read the same worst paths as SG11 (-4.7 / -3.1 /
-0.4 ps) and met them with 168 buffers, but its detailed route redid the
whole die (23,227 violations after a 50-minute first pass), so it was
stopped and the ECO is off again (`77d3c3f`). The router's stop on a pin
without an access point (DRT-1231), met on the way, is now retried in the
flow. The flow now repairs the partition's hold before the detailed route
instead: after the global route, two sessions with the fast corner alone,
func and shift, repair on the global route's parasitics, with a second
round where legalization leaves a miss. Trials on C22's tree (R14a,
R14b) met hold there at +5.0 / +5.0 / +5.2 ps (2,379 func and 155 shift
buffers); neither was detailed-routed, and the partition has not been
rebuilt with the change. F09 and SG11 stay its latest finished database
and sign-off run.

The top was routed again on C21 (R13, `4dc9203`): no overflow, setup
after repair at SS -140.1 / -11.6 / -35.9 ps, hold at FF down to
-258.9 ps (not repaired), and a clean detailed route in seven passes
(30,639, 4,540, 3,327, 131, 2, 2, 0; 4 h 37 min) with no antenna
violation: the top's first clean route. It has not been finished or
signed off. It was finished without an ECO (F10, `8ea24f2`, on the
partition's F09 views): setup at SS -59.8 / +63.4 / -17.0 ps, hold at FF
down to -217.6 ps, 184 slew pins at SS. Flat on F10 and F09 (X03), the
own clock-tree check reads insertion 922.0 / 971.1 / 961.6 ps at SS, skew
within clk_half and clk_qtr 148.2 and 103.2 ps (F05: 409.1 and 356.3),
and within clk_core 738.2 ps, set by the divider's counter at the head of
the trunk. A sign-off run of the layout checks alone on F10 (SG13) finds
routing and LVS clean (SG8 on F05: 324 routing shorts, 138 in LVS); it
fails only on those checks' stale pending rows, now removed. Drc,
timing, IR drop and the rest have not run on F10.

The top's finished databases (T07, C13, R05, F05, on the partition's
earlier F04 views) had their first whole sign-off run to a verdict, SG8
(`runs/sg8-top-signoff.rst`): SIGNOFF FAIL in 2 h 37 min, 22 checks
passed. Routing fails on what the detailed route left after two passes
(324 shorts, 3,108 markers), clocks on the divider counter's port skew and
on clock slew at TT; DRC, LVS (138 shorts), slack (hold down to -183.7 ps),
electrical (21 slew pins) and levels are open on their pending rows. IR
drop, the RTL comparison, crossings, equivalence and the SDC checks pass.

The clock trees are the main open item. Measured flat on both routed
levels (`make clock-tree`, F05, finding R6), insertion at SS is 924.4 /
969.0 / 946.5 ps against 600 / 710 ps and skew within each clock 356 to
496 ps against 100 ps. CT6 (`runs/ct6-top-tap-balance.rst`, merged as
`f5e08fe`) balances the top's taps as groups of their own: no top register
is left 100 to 400 ps early, the delay buffers halve, and the tree stage's
shift hold pass meets hold with 3,866 buffers where C13's stopped at its
cap (C15). The func hold pass still stops at its cap, mostly on the X-port
gearboxes from clk_core into clk_qtr, whose two trees share only the pin
buffer and the scan mux, and the 5% derates on some 900 ps of
insertion take most of the hold margin. Shortening the trunk (on M6 and M7, 0.55
times M5's RC) has not been tried. The top was then routed and finished on
C15's tree (R07, F07), but no sign-off run has read it; the top's figures
in this README are F05's. Rebuilt with the partition (T08, C17,
`runs/t08-c17-r09-top-rebuild.rst`), the top's detailed route with five
passes in place of two came down to 7 violations (R09a: 30,425, 4,247,
3,389, 138, 7), but that routed database was lost before it was written;
the detailed route resumed from its global-route database did not end
before its machine was replaced, R11a was stopped in its first pass, and
the top has not been routed and finished again since. The
figures below are those of the runs named; `runs/README.rst` gives each
run's commit.

## Targets and results

Figures come from the runs named in the last column; `runs/README.rst` gives
the commit of each run, and the records beside it the reports. Placement
timing is at SS with ideal clocks, 5% derates and the specification's
uncertainty. Top figures rest on the placed partition's abstract and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Port rate, smallest of 8 ports | 100% | 100% | bench workload, B03 |
| CI from a clean clone | passes | 6 of 6 steps in 26 minutes, at low priority beside the top's router | CI21 |
| Bench runs | all pass | 12 of 12 | B03 |
| Mutants caught, all / control | 85% / 70% | top's draw 93% / 95% (28/30, 19/20); partition's own draw 87% / 95% (26/30, 19/20) | M04, M05 |
| Coverage, lines / branches | 90% | top 100% / 99.8%, partition 100% / 99.6% | V01 |
| Partition size (synthesis) | 24,000 est.; lock 48,000 x 1.5 | 45,872 instances | P04 |
| Top own size (synthesis) | 18,000 est.; lock 36,000 x 1.5 | 57,813 instances, 53,390 without buffers and ties | T04 |
| Partition setup WNS at placement, clk_core / clk_half / clk_qtr | >= 0 | -0.4 / +219 / +57 ps (recovered by the tree stage: +10.1 / +86.8 / +23.8 ps) | P09, C11 |
| Top setup WNS at placement, clk_core / clk_half / clk_qtr | >= 0 | -29.0 / +263 / +109 ps, with 5,338 port buffers | T07 |
| Partition after global route: setup SS / hold FF, overflow | >= 0, 0 | +26.2 / +40.2 / +14.2 ps, hold -1.1 / +5.0 / +5.3 ps after 2,379 hold buffers (the first-stage write registers repaired at 24 ps of hold uncertainty), no overflow, utilization 58.2% | R12 |
| Partition routed: setup SS / hold FF, DRC, antennas | >= 0, 0, 0 | +18.7 / +54.8 / +4.7 ps, hold -2.4 / -3.1 / +1.9 ps (own extraction, both corners in one session, no ECO), 0 violations after 7 passes, 0 antenna violations, utilization 58.2% | R12, F09 |
| Partition sign-off: setup / hold, worst of both modes | >= 0 | +1.3 ps / -6.3 ps (FF, shift); 6 func and 8 shift endpoints of 39,425 miss hold at FF, all on input ports (scan_in[4] -4.7 ps, rst_qtr_n -6.3 ps) | SG11 |
| Partition clock slew at TT, port skew at SS | 60 ps, 48.8 ps (clk_core) | 58.2 ps (u_link_tx.word_select[50]_reg); 53.5 ps at 1 of 297 port registers (g_transpose[3].u_transpose.row_data[107]_reg), 42.5 ps at TT | SG11 |
| Partition static IR drop, power | 0.5% | 0.30% on VDD, 0.30% on VSS, 31.9 mW on the workload (F09) | SG11 |
| Partition DRC, LVS | clean | pass (DRC on the command's sampled windows; LVS traced metal to the cells' pins, the kit has no LVS deck) | SG10, SG11 |
| Top detailed route | 0 violations | 0 after seven passes (30,639 after the first), 0 antenna violations, not yet finished (R13); the finished F05 and F07 keep 4,122 and 4,263 after two passes | R13, R05, R07 |
| Top finished: setup SS / hold FF (own extraction) | >= 0 | -59.8 / +63.4 / -17.0 ps, hold -82.2 / -106.8 / -217.6 ps (both corners in one session), 429,950 fill cells, GDS built, views not written | F10 |
| Flat timing, both routed levels | >= 0 | func: setup -59.8 ps (SS, clk_core), hold -159.4 ps (SS, clk_qtr) and -125.3 ps (FF); shift: hold -207.6 ps (SS) and -125.9 ps (FF); 4 drivers without parasitics (limit 10) | X03 (F10, F09) |
| Top global route | 0 overflow | 0 (M2 15.7%, M3 15.0%); 1.77 million in R03a before the rows below the partitions | R05, R03a |
| Starting utilization (floorplan) | 53% | 52.6% partition, 52.9% top | P06, T05 |
| Utilization after placement | 52.5% to 53.5% (`make utilization`) | 53.9% partition (misses: its port buffers came after the core was sized), 53.5% top | P09, T07 |
| Utilization after the clock tree and hold repair | | 57.5% partition (C20), 54.3% top (C21) | C20, C21 |
| Plain channels between partitions | <= 12 um | 11.66 um without rows (the 12 um setting on the 0.432 um macro grid) | T07 |
| SLVT share | <= 35% of instances | `make vt-mix` on the placed levels: 2.3% partition, 1.6% top; flow summaries of the finished levels: 2.0% partition, 1.5% top | P09, T07, F04, F05 |
| Scan chains | about 1,000 flops at most | 24 a level, longest 831 (partition) and 806 (top), stitched by clock branch | P09, T07 |
| Scan shift simulation | every chain shifts | 24 of 24 on the finished partition (F04, F06, F08, F09); 120 of 120 flat on the finished top and partitions (F05) | F09, F05 |
| Reset: no unknown control output (four-state) | none | none after rst_n and each domain reset (RTL) | `make four-state` |
| Divided edges on clk_core edges after reset and shift | all | all (RTL) | `make clock-phase` |
| Insertion delay, skew (finding R6) | 600 / 710 ps, 100 ps | flat on both routed levels, SS: insertion 922.0 / 971.1 / 961.6 ps; skew within each clock 738.2 (the divider's counter) / 148.2 / 103.2 ps, between clk_core and the divided clocks 76.8 to 202.4 ps | X03 (F10, F09) |
| Idle power | <= 15% of load | 19.74% flat on both finished levels with SPEF (the top's clock network 15.95 of its 17.90 mW idle); partition alone 4.29% | F05, F04 |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.29% VDD, 0.30% VSS (F08); top 1.34% VDD (9.41 mV), 1.30% VSS (9.13 mV), supplies ideal at their M9 pins (F05) | SG10, SG7b, SG8 |
| Sign-off, both levels, both modes | SIGNOFF PASS | partition: SIGNOFF FAIL, 25 checks passed, clocks failing on a stale pending row (since removed) and port skew 53.5 ps at 1 register against 48.8 ps, slack open on input-port hold (SG11, F09); top: SIGNOFF FAIL, 22 checks passed, routing and clocks fail, drc, lvs, slack, electrical and levels open (SG8, F05 on F04's views) | SG11, SG8 |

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
  the margin. The partition misses by up to 6.3 ps at FF on 14 endpoints,
  most of them input ports (SG11). The ECO that met them on R12 (E06) cost
  a whole detailed route and was stopped; the hold sessions before the
  detailed route that replace it have run to the global route only (R14a,
  R14b).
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
