Runs
====

One row a run. Timing is setup WNS at SS, 5% derates and the specification's
uncertainty, as clk_core / clk_half / clk_qtr, with ideal clocks up to
placement and the built tree after it. Hold is the
worst at FF before any clock tree, and after it at FF once a tree exists.
Runs up to R01 used 4 threads for the partition, later ones 8. Overflow is
global routing's; DRC is the detailed router's count.

.. csv-table::
   :header: Run, Commit, Level, Stage, WNS (ps), TNS (ps), Hold (ps), Overflow, DRC, "Core area, utilization", Cells, Result

   S01, 7b40ced, both, synthesis, --, --, --, --, --, --, "49,832 / 133,336", top 2.5 times its size bar
   P01, 7b40ced, ingress_port, detailed placement, +140 / +275 / +740, 0, -17, --, --, "26,211 um2, 53.2%", "48,198", setup met
   P02, c329afa, ingress_port, detailed placement, +123 / +246 / +682, 0, -16, --, --, "27,109 um2, 52.8%", "51,997", setup met
   B02, c329afa, corner_turn, bench, --, --, --, --, --, --, --, "11 of 11 runs, port rate 100%"
   M01, 7b40ced, corner_turn, mutants, --, --, --, --, --, --, --, "24/30 all (bar 26), 15/20 control"
   T02, bb0edf4, corner_turn, synthesis, --, --, --, --, --, --, "57,919", "53,567 logic cells, bar 54,000"
   S02, 0faf6e2, ingress_port, "synthesis at S = 16, 24, 40", --, --, --, --, --, --, "42,980 to 45,191", size barely follows S
   P03, bb0edf4, ingress_port, detailed placement, +90 / +319 / +751, 0, -17, --, --, "26,014 um2, 53.1%", "45,860", setup met
   M02, d82de25, corner_turn, mutants, --, --, --, --, --, --, --, "27/30 all, 16/20 control"
   CI1, bb0edf4, both, CI dry run, --, --, --, --, --, --, --, "4 of 5 steps; early check of the top failed on its scan port budgets"
   CI2, 58c5af6, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "5 of 5 steps, 23 minutes"
   T03, 370da6a, corner_turn, detailed placement, -218 / +399 / +186, "-560,752", -17, --, --, "268,291 um2, 53.2%", "57,919", clk_core misses: flag table fed from the allocator's accept
   P04, 40cc4e2, ingress_port, detailed placement (24 scan ports), +144 / +289 / +752, 0, -18, --, --, "26,112 um2, 52.9%", "45,872", setup met
   T04, 06f2253, corner_turn, detailed placement, +24 / +596 / +110, 0, -17, --, --, "268,739 um2, 53.3%", "57,813", setup met: accept registered
   B03, d08f2e4, corner_turn, bench, --, --, --, --, --, --, --, "12 of 12 runs, port rate 100%; reset_phase found R18"
   M03, d08f2e4, corner_turn, mutants, --, --, --, --, --, --, --, "28/30 all, 17/20 control"
   V01, d08f2e4, both, coverage, --, --, --, --, --, --, --, "lines 100% / 100%, branches 99.8% / 99.6% (top / partition)"
   P05, 6c82b23, ingress_port, "detailed placement, full scan", +8 / +230 / +76, 0, -12, --, --, "26,112 um2, 59.5%", "47,015 placed", core sized without the scan area; scan pins unconstrained
   P06, 4bc9f9c, ingress_port, "detailed placement, full scan", +32 / +226 / +29, 0, -12, --, --, "28,691 um2, 54.1%", "47,028 placed", setup met; frozen RTL
   T05, 4bc9f9c, corner_turn, "detailed placement, full scan", +46 / +251 / +76, 0, -12, --, --, "291,367 um2, 53.4%", "62,577 placed", setup met; frozen RTL
   C01, 5d3d7d9, ingress_port, clock tree, "-50 / +230 / +29", "-70", -162, --, --, --, --, "stopped: RSZ-0060 after 10,556 hold buffers; clk_core spread 264 ps"
   CI3, 90bc429, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps, 26.5 minutes beside other runs"
   M04, a78f14f, corner_turn, mutants, --, --, --, --, --, --, --, "28/30 all, 19/20 control; #103 and #104 now caught"
   C02, c13c0b9, ingress_port, clock tree, "+14 / +187 / +29", 0, -133, --, --, "28,691 um2, 60.9%", "66,953", "hold repair stopped at 13,150 buffers; clk_core spread 264 ps"
   R01, c13c0b9, ingress_port, global route and repair, "+21 / +82 / +38", 0, "+1.6", 0, --, "28,691 um2, 61.3%", "68,450", "no overflow; setup and hold met on global-route parasitics"
   C03, 5654d8a, ingress_port (no scan flops), clock tree, "+115 / +235 / +649", 0, "+1.9", --, --, "26,112 um2, 57.5%", "55,455", "register latency at SS 334 to 387 ps (clk_core); 7,151 hold buffers"
   CI4, a3100b2, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps, 25.6 minutes beside other runs"
   P07, 3bc17e4, ingress_port, "detailed placement, full scan, 8 threads", +32 / +226 / +29, 0, -12, --, --, "28,691 um2, 54.1%", "47,028 placed", same figures as P06 at 4 threads
   C04, 3bc17e4, ingress_port, clock tree with balance, "+17 / +167 / +44", 0, -55, --, --, "28,691 um2, 61.5%", "68,820", "clk_core 207 to 427 ps over all clock pins; 19,194 hold buffers, hold repair short of its margin"
   R02, 3bc17e4, ingress_port, global and detailed route, "+39 / +100 / +74", 0, -18.2, 0, 0, "28,691 um2, 61.8%", "70,242", "routed clean in 4 h 8 min at 8 threads; hold misses at FF on extracted parasitics; ECO running at the stop"
   T06, 3bc17e4, corner_turn, "detailed placement, full scan", +21 / +252 / +20, 0, -12, --, --, "291,367 um2, 53.4%", "62,564 placed", setup met on the placed partition's abstract
   CT1, 738b1b1, corner_turn, clock tree trials on the placed top, --, --, --, --, --, --, --, "pre-mux delay chains of 450 ps; partition pins left on the macro tree"
   C05, ab6a59d, corner_turn, clock tree, "-347 / -228 / -219", "-86,068", -370, --, --, --, --, "stopped in hold repair: 14,816 endpoints; clk_core registers about 906 ps"
   CI5, 700f929, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps, 27.5 minutes at low priority beside two flow runs"
   C06, ab6a59d, corner_turn, clock tree, --, --, --, --, --, --, --, "stopped on EST-0104 in the balance; targets 980 ps (clk_core) and 1,030 ps (divided)"
   C07, efd148b, corner_turn, clock tree, --, --, --, --, --, --, --, "stopped: a register lost its clock in the leaf rounds with several buffers a round"
   C08, 844a7f3, corner_turn, clock tree, "-291 / -234 / -197", "-69,295", -510, --, --, --, --, "balanced to 980 / 1,030 ps; clk_core 85 to 1,079 ps; hold repair on 15,000 endpoints not finished"
   CI6, 7048fb7, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps, 27 minutes at low priority beside two flow runs"
   E01, 9a3d158, ingress_port, ECO attempt on R02, --, --, "+5.0", --, "11,337", --, "71,433", "1,191 hold buffers met the margin; the incremental detailed route met 11,337 violations in 90% of its first pass and was stopped; ECO repairs off"
   C09, 5e74d97, corner_turn, "clock tree, hold at the fast corner alone", "-175 / +16 / +19", -382, -493, --, --, "291,367 um2, 54.1%", "83,723", "8,511 and 9,361 hold buffers at their caps; hold at FF -493 / -84 / -116 ps (func), -471 ps (shift)"
   F01, 4a2c6e4, ingress_port, "fill, extraction, GDS, views (no ECO)", "+39 / +100 / +74", 0, -18.2, --, 0, "28,691 um2, 61.8%", "70,242", "347,960 fillers; 39 slew misses on the scan_mode tree; GDS and views built"
   R03a, 5e74d97, corner_turn, global route, --, --, --, "1,773,015", --, --, --, "stopped: hold buffers of 2,173 ingress ports placed above the partition row, their nets over the partitions"
   SG1, 4a2c6e4, ingress_port, signoff run whole, "+39", 0, -19.0, --, 0, "28,691 um2, 61.8%", "70,242", "SIGNOFF FAIL: 21 passed; mutants 80%, rtl, crossings, slack (hold), clocks, electrical, record failed; IR 0.26%, LVS and DRC pass"
   SG2, 16e4dd8, ingress_port, "signoff run whole, --record", "+39", 0, -19.0, --, 0, "28,691 um2, 61.8%", "70,242", "SIGNOFF OPEN: 22 passed; open: mutants, rtl, slack, clocks, electrical (each in signoff/pending); crossings pass with the clocks related"
   CI7, 575bcb1, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps, 26 minutes at low priority beside the top's detailed route"
   R03, 4a2c6e4, corner_turn, global and detailed route, "-199 / +12 / -97", -6524, -507, 0, "3,363", "291,367 um2, 54.0%", "81,576", "hold buffers taken off the ingress ports; no overflow; detailed routing resumed from its global-route database and stopped after two passes: 26,262 and then 3,363 violations (236 shorts); no antenna violation"
   M05, 12ef946, ingress_port, mutants, --, --, --, --, --, --, --, "26/30 all (bar 26), 19/20 control; #13, #29, #93 and #94 now caught"
   Q01, edab6f9, ingress_port, "RTL comparison of the synthesis netlist, with and without -nofsm", --, --, --, --, --, --, "45,872 / 45,640", "660 of 19,526 registers differ with Yosys's state-machine recoding; 7 of 7 items pass with -nofsm"
   CT2, edab6f9, corner_turn, "raw clock tree trials on T06's placed top", --, --, --, --, --, --, --, "clk_core registers at a median of about 900 ps with or without the builder's delay buffers; gates beside the middle: 812 to 967 ps; buffered divided muxes: u_port3's clk_qtr pin 905 to 630 ps"
   F02, edab6f9, corner_turn, "fill, extraction, GDS, views (no ECO)", "-118 / +81 / -10", -337, -461, --, "3,363", "291,367 um2, 54.0%", "81,576", "3,927,610 fillers; GDS 519 MB; flat timing on both routed levels fails hold by up to 653 ps; clock-tree check: insertion 957 / 1,055 / 1,205 ps; scan shift 120 of 120 chains"
   E02, e99a994, ingress_port, "ECO on R02, moved pins' nets only", --, --, --, --, "2,458 at 30%", --, --, "1,191 hold buffers, 9,166 nets to route again; stopped at 30% of the first pass (24.8 GB) beside SG3"
   P08, 8929107, ingress_port, "detailed placement, synth -nofsm and port buffers, 4 threads", +8.9 / +175 / -6.9, -6.9, -12.3, --, --, "28,691 um2, 53.9%", "47,348 placed", "971 port buffers; clk_qtr misses by 6.9 ps on one endpoint; floorplan check 35 of 35"
   C10, 8929107, ingress_port, "clock tree with balance, 4 threads", "+12 / +119 / +18", 0, -45, --, --, "28,691 um2, 60.1%", "64,834", "placement's clk_qtr miss recovered; hold at FF short of the margin as in C04; shift hold +1.9 ps"
   SG3, 92ffd2c, corner_turn, signoff run whole (first start stopped), -50.1, --, -653.0, --, --, --, "81,576", "no verdict: still in its timing audits at the session's end; slack, electrical and drc (157 markers) fail, crossings pass; rtl, out of memory in the run, fails alone on 36 registers that Yosys recoded"
   CI8, a5abe82, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps, 34 minutes at low priority beside SG3 and a run of rtl alone"
   F03, f5bc9b9, corner_turn, "fill again on F02's routed database, decaps first", --, --, --, --, "3,363", "291,367 um2, 54.0%", "81,576", "430,238 fill instances (3,927,610 in F02); final.odb 289 MB (1.06 GB), GDS 273 MB; DRC counts unchanged in four side windows"
   CI9, 28e4750, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps, 20 minutes at low priority beside the partition's placement"
   P09, 0ab2832, ingress_port, "detailed placement, chains by clock branch, 8 threads", -0.4 / +219 / +57, -0.4, -9.4, --, --, "28,691 um2, 53.9%", "47,402 placed", "rebuilt from synthesis on a new machine; 24 chains change branch 341 times, 84,404 um of chain wire"
   C11a, 28e4750, ingress_port, clock tree, --, --, --, --, --, --, --, "stopped in the third leaf balance round: a register without a clock arrival after EST-0104"
   C11b, 63e4bc2, ingress_port, clock tree, --, --, --, --, --, --, --, "stopped in the first leaf balance round: arrivals unset after a leaf was moved"
   C11, 0519a4f, ingress_port, clock tree with balance, "+10.1 / +86.8 / +23.8", 0, "+2.0", --, --, "28,691 um2, 56.9%", "52,346", "hold met at FF in func and shift with 2,453 and 1,200 hold buffers (C10: 11,037 in func)"
   T07a, fc3a1fa, corner_turn, "detailed placement, rows below the partitions, port buffers", --, --, --, --, --, --, --, "stopped: DPL-0036 on 20 corner egress port buffers, then 10 at the east corner (T07a, T07b)"
   T07c, 7e78e44, corner_turn, "detailed placement, SRAM pairs 13.6 um apart", --, --, --, --, --, --, --, "stopped: DPL-0004 on 26 tap cells of the new rows under the channel blockages"
   T07, 072457e, corner_turn, "detailed placement, rows below the partitions, port buffers", -29.0 / +263 / +109, -478, -5.3, --, --, "291,367 um2, 53.5%", "67,681 placed", "5,338 port buffers; clk_core misses inside a link receiver's queue"
   CT3, cb0fa53, corner_turn, "clock tree trials and whole stage, own trunks (on a placement of our own)", "-60 / +25 / +10", -60, -173, --, --, "291,367 um2, 54.6%", "98,534", "registers at SS 849 / 897 / 898 ps median, 942 / 949 / 934 ps max; shift hold met; partitions' registers 831 to 980 ps"
   C12, f9b55b6, corner_turn, "clock tree with own trunks on T07, 8 threads", "-40.6 / +16.1 / +13.0", -66, -225.9, --, --, "291,367 um2, 54.7%", "101,624", "registers at SS 886 / 925 / 939 ps median, 958 / 948 / 1,015 ps max; partition pins 492 to 552 ps; shift hold -75.7 ps"
   R05a, f9b55b6, corner_turn, "global route alone on C12's database (trial, 6 threads)", "-340.4 / -92.8 / -59.6", "-41,397", -219.0, 0, --, "291,367 um2, 54.7%", "101,624", "no overflow with the port buffers in the rows below the partitions (R03a: 1.77 million); the worst setup path carries eleven hold buffers from the tree stage into the crossbar gate's enable; hold with both corners in one session"
   R04, 0519a4f, ingress_port, global and detailed route, "+14.9 / +59.8 / +7.3", 0, -11.2, 0, 0, "28,691 um2, 57.3%", "53,894", "routed clean in 2 h 43 min at 8 threads, seven passes; no antenna violation; hold misses at FF on extracted parasitics"
   F04, 0519a4f, ingress_port, "fill, extraction, GDS, views (no ECO)", "+14.9 / +59.8 / +7.3", 0, -11.2, --, 0, "28,691 um2, 57.3%", "53,894", "80,363 decap and filler cells; 111 MB database; scan shift 24 of 24 chains"
   SG5, f5d599f, ingress_port, "signoff run whole, --record", "+7.3", 0, -11.6, --, 0, "28,691 um2, 57.3%", "53,894", "SIGNOFF FAIL: 23 passed; rtl and electrical fail only on pending rows with nothing left under them; open: slack, clocks"
   SG6, 20c8de6, ingress_port, "signoff run whole, --record", "+7.3", 0, -11.6, --, 0, "28,691 um2, 57.3%", "53,894", "SIGNOFF OPEN: 24 passed; open: slack (hold at FF -11.6 ps), clocks (port skew, clock slew at TT), electrical (six slew misses at SS)"
   CI10, 21a62b0, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps, 13 minutes at low priority beside SG6"
   E03, "a89e557, merged as 5ca9984", ingress_port, "ECO trials on R04 (6 threads)", "+14.9 / +59.8 / +7.3", 0, "+2.0 (before routing)", --, "4,036 (first pass)", "28,691 um2, 57.6%", --, "2,002 hold buffers at 5 ps, 974 at 2 ps; the incremental detailed route stopped in its first pass each time; ECO stays off"
   C13, a89e557, corner_turn, "clock tree with own trunks on T07, 8 threads", "-39.4 / +16.0 / +12.3", -66, -225.5, --, --, "291,367 um2, 54.7%", "101,627", "repeats C12 within 1.2 ps; about 1,280 link-receiver registers 100 to 400 ps early; 9,403 + 10,348 hold buffers, both passes at their caps"
   CT4, "faf1d23, merged as 1c8eda9", ingress_port, "clock tree, 4 threads", +12 / +65 / +42, 0, "+1.7", --, --, "28,691 um2, 57.6%", "54,061", "registers at SS: clk_core 312 / 327 / 419 ps (min / median / max), divided medians 378 and 398 ps; 3,007 + 1,589 hold buffers; 250 ps share not met"
   CT5, "faf1d23, not merged", corner_turn, "tree stage alone with balance steps, 4 threads", "-605.8 / -12.5 / -124.1 (before repair)", "-248,023", -523.9, --, --, --, --, "gate and leaf gaps closed in a few rounds, but clk_core overshot to 1,001.7 ps; stopped in the setup repair"
   R05, a89e557, corner_turn, global and detailed route (two passes), "-188.8 / +19.2 / +30.1 (global route)", "-3,348", --, 0, "4,122", "291,367 um2, 54.7%", "102,107", "29,209 violations after the first pass, 4,122 after the second (361 shorts); 0 antenna violations; 1 h 44 min of detailed routing"
   F05, a89e557, corner_turn, "fill, extraction, GDS, views (no ECO)", "-83.9 / +20.2 / +3.2", -499, -208.7, --, "4,122", "291,367 um2, 54.7%", "102,107", "430,118 fill cells; hold at FF -112.4 / -181.0 / -208.7 ps (both corners in one session)"
   SG7, 8415729, corner_turn, "signoff run whole, --record (stopped in its timing audits)", -83.9, --, -183.7, --, "288 markers", "291,367 um2, 54.7%", "102,107", "no verdict: stopped after 68 minutes, 43 of them in the shift audit at SS; rtl and port buffers now pass; lvs 138 shorts; slack, drc and electrical open or on stale rows"
   X02, 8415729, both, "own checks on the finished levels (F04, F05)", "-83.9 (flat)", --, "-195.3 (flat, shift)", --, --, "53.9% / 53.5% placed", --, "clock-tree: insertion 924.4 / 969.0 / 946.5 ps, skew up to 495.9 ps; flat timing fails; scan shift 120 of 120; idle power 19.74%; Vt mix passes; partition utilization 53.92% misses"
   SG7b, 8415729, corner_turn, "signoff run --only ir,macros,routing,clocks,levels", --, --, --, --, --, --, --, "ir passes (1.34% VDD, 1.30% VSS, limit 2.5%), macros pass; routing, clocks and levels still waiting on the timing audits at landing"
   CI11, eb5fdf1, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps, 13 minutes at low priority beside SG7b"
   CI12, 1c8eda9, both, CI dry run from a clean clone after the merges, --, --, --, --, --, --, --, "6 of 6 steps, 14 minutes at low priority beside SG7b"
   CT6, f5e08fe, corner_turn, "tree stage with taps as balance groups, func hold pass, 4 threads", "-69.6 / +39.5 / +19.1", -246, -425.9, --, --, "291,367 um2, 54.0%", "80,929", "1,585 delay buffers (C13 3,480); no clk_core register left 100 to 400 ps early; hold misses before repair 8,147 (C13 10,499), 4,334 of them the X-port gearboxes into clk_qtr; hold pass still at its cap (9,216)"
   SG8, 5895cfe, corner_turn, "signoff run whole, --record (F05, F04 views)", -83.9, --, -183.7, --, "3,108 router markers, 288 DRC markers", "291,367 um2, 54.7%", "102,107", "SIGNOFF FAIL: 22 passed; failed: routing (324 shorts), clocks (divider counter's port skew 688 ps, clock slew at TT 164.7 ps); open: drc, lvs, slack, electrical, levels; 2 h 37 min"
   C14, f5e08fe, ingress_port, "clock tree (CT4's), make, 8 threads", "+11.6 / +64.9 / +42.4", 0, "+1.6", --, --, "28,691 um2, 57.6%", "54,177", "CT4's figures repeated; 3,004 func and 1,708 shift hold buffers; median clk_core register 323.5 ps before the balance"
   R06, f5e08fe, ingress_port, global and detailed route, "+28.8 / +38.7 / +13.7 (global route)", 0, "+1.1", 0, 0, "28,691 um2, 57.8%", "54,961", "7 passes to 0 violations in 1 h 37 min beside SG8 and its swapping; 776 hold buffers at global route; no antenna violation"
   F06, f5e08fe, ingress_port, "fill, extraction, GDS, views (no ECO)", "+32.4 / +58.3 / +25.1", 0, -12.0, --, 0, "28,691 um2, 57.8%", "54,961", "hold at FF -3.9 / -4.1 / -12.0 ps (both corners in one session); picture images/ingress_port_final_f06.png"
   SG9, f5e08fe, ingress_port, "signoff run whole, --record (F06)", "+22.4", 0, -12.0, --, 0, "28,691 um2, 57.8%", "54,961", "SIGNOFF OPEN: 24 passed; open: slack (hold FF -12.0 ps, 350 endpoints), clocks (port skew 91.2 ps, clock slew at TT 77.3 ps), electrical (46 slew pins, 42 on one net)"
   C15, f5e08fe, corner_turn, "clock tree with taps as balance groups (CT6), make, 8 threads, on T07 and C14", "-69.6 / +20.4 / +19.1", -246, -401.9, --, --, "291,367 um2, 54.3%", "93,288", "func hold pass at its cap (9,216); shift hold met with 3,866 buffers (C13: 10,348 at the cap)"
   CI13, 4035873, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps, 16 minutes at low priority beside SG9 and C15"
   R07, f5e08fe, corner_turn, "global and detailed route (two passes) on C15", --, --, --, 0, "4,263", "291,367 um2, 54.4%", "93,613", "30,936 violations after the first pass, 4,263 after the second (R05: 29,209 and 4,122); 0 antenna violations; 1 h 26 min of detailed routing"
   F07, f5e08fe, corner_turn, "fill, extraction, GDS, views (no ECO), on F06's views", "-92.5 / -8.8 / +29.0", "-3,999", -230.0, --, "4,263", "291,367 um2, 54.4%", "93,613", "hold at FF -110.7 / -116.3 / -230.0 ps, TNS -21k / -3.6k / -537k ps (both corners in one session); no sign-off run yet"
   CT7, "branch tap-balance, not merged", corner_turn, "tree stage with every wire timed at M5 in the balance, func hold pass, 4 threads", "-56.1 / -7.2 / -11.8", -137, -404.5, --, --, --, --, "after the func hold pass (9,218 buffers, cap) hold FF TNS -10.7k / 0 / -28.8k ps against C15's -11.8k / -0.06k / -67.3k; divided clocks miss setup; not routed"
   T08, 8ba7313, corner_turn, "detailed placement, rebuilt on a new machine", -29.0 / +263 / +109, -478, -5.3, --, --, "291,367 um2, 53.5%", "67,681 placed", "T07 repeated exactly; P09's partition placement too"
   C16, dcd9796, ingress_port, "clock tree with long leaf nets split, 8 threads", "+10.4 / +71.4 / +18.3", 0, "+1.6", --, --, "28,691 um2, 57.2%", "52,469", "18 leaf nets over 60 um split; worst clock-pin slew at TT 47.0 ps on placement parasitics (C14: 74.4 ps); 3,008 + 1,693 hold buffers"
   C17, dcd9796, corner_turn, "clock tree as C15 with long leaf nets split, on C16's abstract", "-71.6 / +13.1 / -15.6", -280, -402.2, --, --, "291,367 um2, 54.3%", "93,276", "12 leaf nets split; func hold pass at its cap (9,217); shift hold met with 3,850 buffers"
   R08a, dcd9796, ingress_port, "global route, hold margin 16 ps on every endpoint", --, --, "-33.9 (before repair)", --, --, --, --, "stopped: hold repair found 17,492 endpoints and had not ended its first iteration after 35 minutes"
   R09a, dcd9796, corner_turn, "global and detailed route, five passes", "-164.5 / +23.0 / +23.6 (global route)", "-4,117", -208.2, 0, 7, "291,367 um2, 54.4%", "93,840", "30,425, 4,247, 3,389, 138 and 7 violations in 2 h 12 min; 0 antenna violations; the routed database was lost: flow/route.tcl was edited while the run read it"
   R08, 3642659, ingress_port, "global and detailed route, targeted hold repair", "+6.8 / +38.9 / +18.7 (global route)", 0, -1.5, 0, 0, "28,691 um2, 58.3%", "56,693", "2,450 hold buffers on 1,574 endpoints; 7 passes to 0 violations in 1 h 31 min beside R09a and its swapping; 0 antenna violations"
   F08, 3642659, ingress_port, "fill, extraction, GDS, views (no ECO)", "+10.4 / +55.3 / +22.5", 0, -2.4, --, 0, "28,691 um2, 58.3%", "56,693", "hold at FF -2.4 / -0.4 / -0.8 ps (F06: -12.0 on clk_qtr); no electrical violation in the flow's report; 24 of 24 chains shift; picture images/ingress_port_final_f08.png"
   CI15, 3642659, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps in about 12 minutes at low priority beside the partition's finish"
   SG10, 3642659, ingress_port, "signoff run whole, --record (F08)", "+12.1", 0, -9.6, --, 0, "28,691 um2, 58.3%", "56,693", "SIGNOFF FAIL: 24 passed; electrical fails only on its pending row, now removed (no slew miss left); open: slack (hold -9.6 ps on 6 reset-input endpoints), clocks (port skew 96.7 ps, clock slew 61.2 ps at 2 pins)"
   CI16, c8c3426, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps in about 14 minutes at low priority beside the top's resumed detailed route"
   T09, 627b840, corner_turn, "detailed placement, rebuilt on a new machine", -29.0 / +263 / +109, -478, -5.3, --, --, "291,367 um2, 53.5%", "67,681 placed", "T08 repeated exactly; the partition's P09 too"
   C18, 627b840, ingress_port, "clock tree (C16's stage), 8 threads", "+10.4 / +71.4 / +18.3", 0, "+1.6", --, --, "28,691 um2, 57.2%", "52,492", "C16 repeated; 1,693 shift hold buffers"
   C19, 627b840, corner_turn, "clock tree (C17's stage) on C18's abstract", "-71.6 / +13.1 / -15.6", -265, -402.2, --, --, "291,367 um2, 54.3%", "93,276", "C17 repeated; func hold pass at its cap, shift met"
   CT8, "627b840, merged as 5a9c4a5", both, "tree stage alone with the leaf balance on registers only (4 and 6 threads)", "+13.5 / +71.6 / +17.8 (partition)", 0, "+1.7 (partition)", --, --, "28,691 um2, 57.3%", "52,789", "partition: latest clk_core register 422.3 -> 398.9 ps, send_pointer[1][3]_reg 421.7 -> 331.0 ps at SS; top: the same delay buffers in every round, hold before repair as C19; not routed"
   R10, 627b840, ingress_port, global and detailed route, "+6.8 / +38.9 / +18.7 (global route)", 0, -1.5, 0, 0, "28,691 um2, 58.3%", "56,693", "R08's global route repeated; seven passes: 23,177, 3,241, 2,470, 94, 7, 4, 0, far slower than R08's 1 h 31 min (1 h 13 min for the second pass alone)"
   E04, 627b840, ingress_port, "ECO on R10: func and shift hold at 4 ps", "+11.0 / +55.7 / +21.9 (before)", 0, "-4.2 before, +4.0 after (no parasitics on new nets)", --, --, "28,691 um2", "56,805", "111 func and 1 shift hold buffers; the shift pass reads +2.6 ps where SG10 read -9.6 ps (rst_qtr_n); its detailed route's first pass had 902 violations at 60% after 30 minutes at the landing"
   R11a, 627b840, corner_turn, "global and detailed route", "-164.5 / +23.0 / +23.6 (global route)", "-4,117", -208.2, 0, "12,717 at 60% of pass 1", "291,367 um2, 54.4%", "93,840", "R09a's global route repeated; stopped in the first detailed pass to leave the machine to the partition, since the top's sign-off could not have ended in the session"
   CI17, 5a9c4a5, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps in about 28 minutes at low priority beside the partition's router"
   G01, 5a9c4a5, ingress_port, "hold-gap probe on R10's routed database (sessions loaded in five ways)", --, --, "-4.15 (func, fast alone)", --, --, --, --, "the fast corner alone reads scan_in[4] as sign-off does (-4.15 against -1.95 ps with both corners); shift rst_qtr_n +2.63 ps however loaded, against SG10's -9.6 ps"
   C20, 187764b, ingress_port, "clock tree with the mended leaf balance (CT8)", "+13.4 / +71.6 / +17.9", 0, "+1.6", --, --, "28,691 um2, 57.5%", "53,684", "CT8 repeated in the flow; 3,294 func and 897 shift hold buffers; clk_core 260.2 to 399.3 ps at SS"
   C21, 187764b, corner_turn, "clock tree on C20's abstract", "-68.6 / +13.1 / -16.1", -277, -402.2, --, --, "291,367 um2, 54.3%", "93,306", "C19 repeated within a few ps; func hold pass at its cap, shift met; not routed"
   R12, 187764b, ingress_port, global and detailed route, "+26.2 / +40.2 / +14.2 (global route)", 0, -1.1, 0, 0, "28,691 um2, 58.2%", "56,129", "2,379 hold buffers; seven passes: 23,117, 3,419, 2,428, 78, 17, 14, 0 in 3 h 22 min alone; no antenna violation"
   E05, 187764b, ingress_port, "ECO on R12 (hold at the fast corner alone)", --, --, --, --, --, --, --, "stopped at its start and turned off (2729b07): no time for its whole-die detailed route and a sign-off run in the session"
   F09, 2729b07, ingress_port, "fill, extraction, GDS, views (no ECO)", "+18.7 / +54.8 / +4.7", 0, -3.1, --, 0, "28,691 um2, 58.2%", "56,129", "24 of 24 chains shift on the finished netlist; GDS and views built"
   SG11, 2729b07, ingress_port, "signoff run whole, --record (F09)", "+1.3", 0, -6.3, --, 0, "28,691 um2, 58.2%", "56,129", "SIGNOFF FAIL: 25 passed; clocks fail only on the stale slew row (now removed), port skew 53.5 ps at 1 register (SG10: 96.7 ps at 7); open: slack (hold -4.7 ps func, -6.3 ps shift, input ports)"
   G02, b3bfcbe, both, "probe: shift SDC read with the scan controls free (F09, C21)", --, --, "-6.35 (partition, shift, FF)", --, --, --, --, "the flow reads rst_qtr_n as SG11 does (-6.35 against -6.345 ps); top reads; made the flow's shift reading, not yet run through the stages"
   CI18, 187764b, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps in 27 minutes at low priority beside the partition's router"
   C22, 6d0733d, ingress_port, "clock tree with the shift SDC read with the scan controls free (G02)", "+13.4 / +71.6 / +17.9", 0, "+1.6 (func), +2.0 (shift)", --, --, "28,691 um2, 57.7%", "54,438", "func as C20; the shift pass read -64.1 ps before it (scan-enable and port paths now timed from sign-off's reference pin) and met with 1,652 buffers on 1,233 endpoints (C20: 897); not routed"
   CI19, 6d0733d, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps in 18 minutes beside C22"
   E06, "4dc9203, stopped; off again in 77d3c3f", ingress_port, "ECO on R12: setup pass at both corners, func and shift hold at the fast corner alone", "+18.7 / +54.8 / +4.7 (before)", 0, "-4.7 before (func, fast alone, as SG11), +4.0 after the func pass", --, "23,227 after pass 0", "28,691 um2, 58.2%", "56,314", "168 func and 17 shift hold buffers; the router stopped on DRT-1231 (now retried in flow/repair.tcl), then redid the whole die in its first pass (50 min); stopped in pass 1"
   R13, 4dc9203, corner_turn, "global and detailed route on C21 (up to ten passes), on C22's abstract", "-140.1 / -11.6 / -35.9 (global route, after repair)", "-4,213", -258.9, 0, 0, "291,367 um2, 54.4%", "93,892", "seven passes: 30,639, 4,540, 3,327, 131, 2, 2, 0 in 4 h 37 min (1 h 30 min and 1 h 48 min for the first two); 0 antenna violations; no hold repair (the top's hold is repaired at the fast corner alone, its ECO is off)"
   R14a, "trial flow copy on 77d3c3f", ingress_port, "global route on C22 with hold sessions at the fast corner alone, func and shift (6 threads)", "+27.1 / +68.7 / +20.7 (global route)", 0, "-4.8 after the func session (one endpoint), shift +5.0", 0, --, "28,691 um2, 58.4%", "57,023", "2,368 func and 155 shift hold buffers; the detailed route began on the result and was stopped in pin access"
   R14b, "trial flow copy on 77d3c3f", ingress_port, "R14a's func hold session with a second round after legalization (6 threads)", --, --, "+5.0 / +5.0 / +5.2 after the second round", --, --, "28,691 um2", --, "the first round repeated R14a; the second put in 11 buffers on 11 endpoints; the change is in the flow"
   F10, 8ea24f2, corner_turn, "fill, extraction, GDS (no ECO) on R13, with F09's views", "-59.8 / +63.4 / -17.0", "-3,406", -217.6, --, 0, "291,367 um2, 54.4%", "93,892", "429,950 fill cells; hold at FF -82.2 / -106.8 / -217.6 ps and 184 slew pins at SS (worst 549.7 ps), both corners in one session; picture images/corner_turn_final_f10.png"
   X03, 8ea24f2, both, "own checks on the finished levels (F10, F09)", --, --, --, --, --, --, --, "clock-tree: insertion 922.0 / 971.1 / 961.6 ps at SS, skew within clk_core 738.2 ps (divider counter), clk_half 148.2, clk_qtr 103.2, between clocks 76.8 to 202.4 ps; flat-timing: func setup -59.8 ps at SS, hold -159.4 ps at SS and -125.3 ps at FF, shift hold -207.6 / -125.9 ps; 4 drivers without parasitics (F05: 44)"
   SG13, 8ea24f2, corner_turn, "signoff run --only routing, antenna, placement, macros, grid, lvs (F10)", --, --, --, --, --, "291,367 um2, 54.4%", "93,892", "placement, grid and macros pass; antenna N/A; lvs fails only on the stale shorts row (SG8: 138 shorts), now removed; routing fails only on the stale rows of SG8 (3,108 markers, 324 shorts), now removed; SIGNOFF FAIL on stale rows alone"
   CI20, 77d3c3f, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps in 26 minutes at low priority beside R13's router"
   CI21, 8ea24f2, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps in 26 minutes at low priority beside R13's router"
   B04, "81707d4 (bench), fb691ad (RTL)", corner_turn, "bench with the mends' directed parts on the RTL before them", --, --, --, --, --, --, --, "10 of 12 runs fail; workload and reset_core pass"
   P10, fb691ad, ingress_port, detailed placement (from sources on a new machine), -0.4 / +218.9 / +57.0, -0.4, -9.4, --, --, "28,691 um2, 53.9%", "47,402", P09 repeated
   C23, fb691ad, ingress_port, clock tree, +13.4 / +71.5 / +17.9, 0, "+2.0", --, --, "28,691 um2, 57.3%", "52,790", "C22 repeated; 3,297 func and 1,657 shift hold buffers"
   R15, fb691ad, ingress_port, "global route, hold sessions at FF alone, detailed route", "+24.9 / +66.8 / +7.9 (global route)", 0, "+5.0 / +5.0 / +5.2 (sessions)", 0, 0, "28,691 um2, 58.4%", "57,034", "2,214 func and 309 shift hold buffers; seven passes: 22,868, 3,257, 2,376, 90, 11, 8, 0 in 1 h 38 min; 0 antenna violations"
   F11, fb691ad, ingress_port, "fill, extraction, GDS, views", +14.0 / +60.7 / +15.1, 0, "+0.9 / -7.4 / +3.4 (both corners, one session)", --, 0, "28,691 um2, 58.4%", "57,034", finished and views written
   SG14, fb691ad, ingress_port, "signoff run --only slack, clocks, electrical, parasitics (F11)", +11.5, 0, -7.4, --, --, --, --, "electrical and parasitics pass; hold -7.4 ps at FF (5 endpoints) and -1.0 ps at TT (2) into u_stream_align.hdr_*_reg, both modes; port skew 56.9 ps at one transpose register"
   P11a, d1861aa, ingress_port, "placement and clock tree, stopped for 670ea55", "-4.4 / +208.7 / -5.6 (place); +10.6 / +30.6 / +17.7 (tree)", --, --, --, --, "29,629 um2, 53.7%", "49,713 at synthesis", "stopped: the RTL changed"
   B05, 670ea55, corner_turn, bench, --, --, --, --, --, --, --, "12 of 12 runs, port rate 100%; egress_stall's last part 514 errors on d1861aa, 129 with the wait four frames ahead alone"
   M06, 78d6fbd, corner_turn, "bench, coverage, mutants", --, --, --, --, --, --, --, "lines 100%, branches 99.59%; 26/30 all, 16/20 control; 24.9 s of simulation"
   P11, 670ea55, ingress_port, detailed placement, +17.2 / +187.5 / +40.3, 0, -13.3, --, --, "29,629 um2, 53.7%", "51,245", "setup met; 49,713 cells at synthesis against 45,640"
   C24, 670ea55, ingress_port, clock tree, +8.3 / +60.7 / +42.0, 0, "+2.0", --, --, "29,629 um2, 57.2%", "57,179", "3,806 func and 451 shift hold buffers"
   T10, 670ea55, corner_turn, detailed placement, +8.4 / +206.0 / +67.9, 0, -4.9, --, --, "298,404 um2, 53.5%", "67,561", "clk_core met: the allocator's loop no longer sets the worst path"
   C25, 670ea55, corner_turn, clock tree on C24's abstract, -55.2 / +10.9 / +10.1, -125, -399.7, --, --, "298,404 um2, 53.8%", "71,754", "worst setup the divider's counter; func hold pass stopped at its cap (9,231), 7,860 shift hold buffers"
   M07, 831580d, both, "mutants with the new directed parts (top and partition draws)", --, --, --, --, --, --, --, "top 27/30, 17/20; partition 22/30 (bar 26), 16/20: fails"
   R16, 178f3d1, ingress_port, "global route, hold sessions at FF alone, detailed route", "+27.7 / +51.8 / +53.5 (global route)", --, "+3.4 / +5.1 / +4.9 (sessions)", 0, --, "29,629 um2, 58.0%", "60,450", "2,477 func and 266 shift hold buffers; eight passes: 24,283, 3,474, 2,371, 80, 10, 10, 1, 0"
   R17, 178f3d1, corner_turn, "global and detailed route on C25", "-81.9 / +6.6 / +5.7 (global route, after repair)", "-168", -231.7, 0, 0, "298,404 um2", --, "nine passes: 29,573, 4,255, 2,918, 131, 6, 1, 1, 7, 0; 0 antenna violations; not finished"
   CI22, 81707d4, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps in 68 minutes at low priority beside both detailed routes"
   B06, 7d3d1d8, corner_turn, bench, --, --, --, --, --, --, --, "12 of 12 runs; ingress_pause's rewind fails with 129 errors on 831580d's RTL"
   F12, 178f3d1, ingress_port, "fill, extraction, GDS, views (no ECO)", +12.1 / +51.0 / +16.7, 0, "-5.3 / +0.9 / -1.3 (both corners, one session)", --, 0, "29,629 um2, 58.0%", "60,450", "84,703 fill cells; GDS and views written"
   SG15, 178f3d1, ingress_port, "signoff run --only slack, clocks, electrical, parasitics, routing, antenna (F12)", +11.4, 0, -4.3, --, 0, --, --, "routing, parasitics and port skew pass; hold -4.3 ps at FF (scan_in[10], 5 endpoints), -2.1 / -1.7 ps at SS / TT (1); shift -1.5 ps at FF (3); 1 slew pin at 322.8 ps"
   M08, 7d3d1d8, both, "bench, coverage, mutants (top); mutants (partition)", --, --, --, --, --, --, --, "top 27/30, 17/20, lines 100%, branches 99.6%; partition 24/30 (bar 26), 17/20: fails"
   M09, 6f40dd3, both, "mutants (partition and top draws), bench, with ingress_pause's last part", --, --, --, --, --, --, --, "partition 26/30, 18/20: passes; top 27/30, 17/20; 12 of 12 runs"
   CI23, 6f40dd3, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps in 17 minutes at low priority beside P12's detailed route"
   P12, ab6edbe, ingress_port, "placement (RTL of 7d3d1d8, flow of 178f3d1)", +14.0 / +131.2 / +37.9, 0, -11.8, --, --, "29,629 um2, 53.7%", "50,002", setup met
   C26, ab6edbe, ingress_port, tree, +14.7 / +46.9 / +41.4, 0, +2.0, --, --, "29,629 um2, 57.3%", --, "3,657 func and 992 shift hold buffers"
   R18, ab6edbe, ingress_port, "global route, hold sessions at FF alone, detailed route", "+6.4 / +35.0 / +25.0 (global route)", 0, "+4.9 / +5.0 / +5.0 (sessions)", 0, 0, "29,629 um2, 58.2%", "61,525", "2,701 func and 709 shift hold buffers; seven passes: 24,336, 3,442, 2,659, 96, 23, 16, 0"
   F13, ab6edbe, ingress_port, "fill, extraction, GDS, views (no ECO)", +26.3 / +33.2 / +11.8, 0, "-1.2 / -1.0 / -0.5 (both corners, one session)", --, 0, "29,629 um2, 58.2%", "61,525", "GDS and views written; 24 of 24 chains shift (make scan-shift-ingress_port SCAN_STAGE=final)"
   SG16, 6f40dd3, ingress_port, "signoff run, whole (F13)", +12.4, 0, -1.2, --, 0, --, --, "SIGNOFF FAIL, 25 passed: hold at FF -1.2 ps on 8 endpoints (func and shift) and four stale pending rows; SG16a (--only slack,electrical, rows brought to SG16): slack open, electrical passes"
   X05, ab6edbe, corner_turn, "probe: hold at FF alone on R17's routed database", --, --, -115.6, --, --, --, --, "5,839 endpoints miss, 3,398 of them flag_table to u_egress.frame_table (clk_core to clk_qtr)"
   F14, ab6edbe, corner_turn, "fill and extraction of R17 (partition LEF of F12, equal to F13's), GDS with F13's", "-44.7 / -43.4 / +14.1", "-317.0", "-48.9 / -144.6 / -224.8 (both corners, one session)", --, 0, "298,404 um2, 54.3%", "89,162", "17 slew pins over 320 ps at SS"
   X06, 6f40dd3, both, "make flat-timing and make clock-tree on F14 and F13", -44.7, "-316.8", "-136.2 (SS), -115.6 (FF)", --, --, --, --, "both fail; shift hold -220.5 ps at SS; insertion 936.5 / 987.0 / 970.2 ps and skew within clk_core 756.7 ps at SS"
   SG17, 6f40dd3, corner_turn, "signoff run, whole (F14 with F13's views)", -51.1, --, "-126.6 (SS), -115.6 (FF)", --, --, --, --, "SIGNOFF FAIL, 24 passed: slack, drc (a stale row, no marker), levels (no partition run of its own found); clocks and electrical open; routing passes"
   X07, e3e9af5, both, "scripts/utilization.py on P12's and T10's placed databases", --, --, --, --, --, "53.72% (partition), 53.51% (top)", --, "both over 53.5%; the pending row said 53.48% for the top (T07)"
   E07, 7ad700d, ingress_port, "threshold-voltage ECO by hand on a copy of R18", +12.4 / -- / --, 0, "+3.0 (func and shift)", --, --, --, --, "189 swaps (179 scan flops LVT to RVT); setup unchanged"
   F15, 7ad700d, ingress_port, "ECO by threshold-voltage swaps on R18, fill, views, GDS", +26.3 / +33.2 / +11.8, 0, "+3.0 / +3.1 / +3.0", --, 0, "29,629 um2, 58.2%", "61,525", "E07's 189 swaps repeated exactly; 24 of 24 chains shift"
   SG18, 7ad700d, ingress_port, "signoff run, whole (F15)", --, --, --, --, --, --, --, "stopped after ten minutes: slack failed only on the two hold rows of signoff/pending, read as the run started; the rows were then removed"
   SG19, 7ad700d, ingress_port, "signoff run, whole (F15)", +12.4, 0, "+3.0 (FF)", --, --, --, --, "SIGNOFF PASS, 27 passed"
   C27, 7ad700d, corner_turn, "tree stage, trial (6 threads)", --, --, --, --, --, --, --, "stopped: flow/cts.tcl was edited while it ran; up to then it repeated C25's quantiles and targets"
   C27a, 6fe238c, corner_turn, "tree stage, trial: branch-level nets over 60 um split", -30.2 / -- / --, --, "-69.0 (clk_qtr)", --, --, --, --, "targets 844.0 / 894.0 / 894.0 ps (C25: 880.3 / 930.3 / 930.3)"
   C27b, 6509409, corner_turn, "tree stage, trial: gates drive their first branch level, inner gates ICGx8DC", +4.5 / -- / --, --, "-57.6 (clk_qtr)", --, --, --, --, "targets 784.6 / 834.6 / 834.6 ps; 283 buffers fewer; clk_half later"
   C27c, c553291, corner_turn, "tree stage, trial: X-port registers into the egress aim at clk_qtr", +2.9 / -- / --, --, "-33.1 (clk_qtr)", --, --, --, --, "clk_qtr hold total after the pass -21.4 ns (C25: -107.7 ns); taken into C28"
   C27d, c553291, corner_turn, "tree stage, trial: balance quantile 0.90", -23.7 / -- / --, --, "-41.6 (clk_qtr)", --, --, --, --, "targets 9.5 ps lower, setup missed again; not kept"
   CI24, 9d07deb, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps in 12.5 minutes at low priority beside a trial of the top's tree"
   C28, 91a5b25, corner_turn, "tree on T10 and C26's abstract with C27c's settings, 8 threads", +6.4 / +13.1 / +9.4, 0, "-327.7 / -55.7 / -33.2", --, --, "298,404 um2, 54.3%", "90,250", "targets 784.6 / 834.6 / 834.6 ps (C25: 880.3 / 930.3 / 930.3); 9,170 func (at the cap) and 7,869 shift hold buffers"
   X08, b5c994a, ingress_port, "tree stage run again twice on P12, at 7ad700d and at b5c994a (the split code shared with the top's)", --, --, --, --, --, --, "61,363", "the two agree in every report; both differ from C26 (61,350 instances, 3,657 hold buffers against 3,667, latencies within 0.3 ps)"
   R19, b5c994a, corner_turn, "global route on C28 with hold sessions at FF alone", +5.1 / +5.2 / +5.3, 0, "-88.6 / -50.0 / -72.4 (FF alone, before repair)", 0, --, --, --, "stopped: the func hold session printed no iteration after the first in 75 minutes (3,203 endpoints)"
   R20, 0b7bf5e, corner_turn, "global and detailed route on C28, no hold sessions", "+5.1 / +5.2 / +5.3 (global route, after repair)", 0, "-88.6 / -50.0 / -72.4 (FF alone, R19's global route)", 0, --, "298,404 um2, 54.3%", "90,528", "global route as R19's; stopped 29 minutes into the first detailed pass (70% with 15,101 violations), since it could not end in this session, to free the cores for C29"
   CI25, 4d1d091, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps in 15.5 minutes at low priority beside R20's global route"
   X09, 4d1d091, corner_turn, "probe: hold at FF alone on C28's databases and R20's global route", --, --, "-54.6 (C28 after the shift pass), -88.6 (global route)", --, --, --, --, "1,902 and 2,856 endpoints; u_port3's ingress inputs and the X-port gearbox lead; no slew limit at the partition pins (88 over 320 ps, scan_in[119] setup -193.4 ps on the global route)"
   C29, 10e6e3d, corner_turn, "tree with the SRAM clock buffers at their pins", +10.0 / +10.4 / +12.7, 0, "-318.3 / -33.0 / -25.7 (after the func pass)", --, --, --, --, "targets 812.9 / 862.9 / 862.9 ps (C28: 784.6 / 834.6 / 834.6); hold totals after the func pass -15.8 / -0.1 / -8.0 ns (C28: -23.4 / -3.0 / -21.3); 9,193 func and 8,064 shift hold buffers"
   R21, 10e6e3d, corner_turn, "global route on C29 with a design-wide slew limit of 320 ps", "-1.2 / +12.6 / +8.8 (after repair)", -1.2, "-38.0 / -44.1 / -50.7 (FF alone)", 0, --, "298,404 um2, 54.3%", "89,081", "405 slew buffers in 243 nets (R20: 265 in 163); hold totals at FF alone -8.4 / -1.6 / -24.6 ns (R19: -9.6 / -2.9 / -66.1); stopped at the detailed route, which could not end in this session"
   CI26, ce04327, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "6 of 6 steps in 13 minutes at low priority beside C29"
   X10, 11b4013, corner_turn, "probe: the reader's SRAM flag fault (& for | in xport_reader.sv line 180), on a copy with displays; stalls started after 58 to 64 beats of a frame", --, --, --, --, --, --, --, "every bench run passes on the fault; the flag differs only at beat 63 and only one repeated read in all runs; a stall after 61 beats repeats beat 63 and fails on the fault, the others do not reach it"
   M10, 1eb6e47, both, "bench, coverage, both mutant draws and the planted fault, with egress_stall's stalls at the SRAM boundary", --, --, --, --, --, --, --, "12 of 12 runs; top 27/30, 18/20 (link_tx credit survivor now caught); partition 26/30, 18/20; coverage 100% / 99.6%; the fault fails egress_stall (beat 63 on four ports)"
   CI27, 1eb6e47, both, CI dry run from a clean clone, --, --, --, --, --, --, --, "7 of 7 steps in 17 minutes, the planted-fault check among them"

Records: ``m10-reader-second-fault.rst``, ``x09-top-hold-after-c28.rst``, ``c28-r19-top-tree-route.rst``, ``c27-top-tree-trials.rst``, ``e07-f15-sg19-partition-vt-eco.rst``, ``p12-r18-f13-sg16-f14-sg17-current-rtl.rst``, ``s01-first-synthesis.rst``, ``b04-r15-r16-mended-rtl.rst``, ``t02-top-size.rst``,
``s02-streams.rst``, ``p03-partition-place.rst``, ``b02-bench-bring-up.rst``,
``m02-mutants.rst``, ``t03-top-place.rst``, ``t04-top-place.rst``, ``p05-scan.rst``,
``p06-t05-freeze-place.rst``, ``c01-partition-cts.rst``,
``c02-r01-partition-tree-route.rst``, ``c03-partition-tree-noscan.rst``,
``c04-r02-partition-tree-route.rst``, ``t06-c05-top-tree.rst``,
``e01-f01-partition-finish.rst``, ``c09-r03-top-tree-route.rst``,
``sg1-sg2-partition-signoff.rst``, ``m05-mutants.rst``, ``q01-rtl-nofsm.rst``,
``ct2-top-tree-trials.rst``, ``f02-top-finish.rst``, ``e02-partition-eco.rst``,
``p08-partition-next-flow.rst``, ``sg3-top-signoff.rst``,
``f03-top-refill.rst``, ``p09-c11-partition-branch-chains.rst``,
``t07-top-place-rows.rst``, ``ct3-top-tree-trunk.rst``,
``r04-f04-partition-route-finish.rst``, ``sg5-sg6-partition-signoff.rst``,
``e03-partition-eco.rst``, ``ct4-partition-tree-depth.rst``,
``c13-r05-f05-top-route-finish.rst``, ``sg7-top-signoff.rst``,
``x02-own-checks-finished.rst``, ``ct6-top-tap-balance.rst``,
``sg8-top-signoff.rst``, ``c14-r06-f06-sg9-partition-rebuild.rst``,
``c16-r08-f08-sg10-partition-leaf-split.rst``, ``t08-c17-r09-top-rebuild.rst``,
``ct8-leaf-balance.rst``, ``t09-c18-r10-r11a-rebuild-eco.rst``,
``c20-r12-f09-sg11-partition-ct8.rst``,
``e06-r13-r14a-hold-before-detail.rst``.
