C16, R08, F08, SG10: the partition rebuilt with split leaves and targeted hold repair
=====================================================================================

The machine was replaced before these runs, and the build folder with it,
so ``make`` rebuilt both levels from the committed files at 8 threads. The
front stages repeated their runs exactly: the partition's placement gave
P09's figures (setup at SS -0.4 / +218.9 / +57.0 ps, 47,402 instances), the
top's gave T07's (-29.0 / +263.4 / +108.5 ps, 67,681 instances), and the
partition's tree stage at ``8ba7313`` gave C14's (+11.6 / +64.9 / +42.4 ps,
3,004 func hold buffers; 1,709 shift hold buffers against 1,708).

Three changes went in before the partition's tree stage and routing:

- ``flow/cts.tcl``, LONG LEAVES (``dcd9796``): a leaf net whose loads span
  more than ``cts.leaf_split_um`` (60 um, the cluster diameter) along
  either side is split across its long side, the far half on a buffer of
  the leaf buffer's master fed from the same net, before the balance.
- ``flow/route.tcl`` (``8ba7313``): ``repair_design`` at the global route
  aims 20% under the slew limit (``route.slew_margin_percent``).
- ``flow/route.tcl`` and ``[route]`` of ``flow/ingress_port.toml``
  (``3642659``): hold margin 5 ps at the global route, and 24 ps of hold
  uncertainty (the SDC's 10 ps and 14 ps more) on the clock pins of the
  first-stage SRAMs' write registers during that repair alone.

Why the leaves
--------------

On C14's database (placement parasitics, TT), every clock pin over 55 ps of
slew hung on one of 16 leaf nets of the link transmitter's slot gates. Those
16 of the partition's 443 leaf nets spanned 70 to 92 um along y (the slot
registers lie in tall strips), with 30 loads each; every other leaf net
spanned 51 um at most. Their far pins read 55 to 74 ps (SG9 on the routed
F06: 77.3 ps at 72 pins, limit 60 ps at TT).

Tree stage (C16)
----------------

.. code-block:: text

   leaf nets split      18 (15 loads each side)
   balance              clk_core 324.4 ps, clk_half and clk_qtr 374.4 ps at SS;
                        307 delay buffers
   setup at SS          +10.4 / +71.4 / +18.3 ps (C14: +11.6 / +64.9 / +42.4)
   hold at FF           met, 3,008 func and 1,693 shift hold buffers
   latency at SS        clk_core 260.2 to 422.3 ps (latest:
                        u_link_tx.send_pointer[3][3]_reg)
   clock-pin slew, TT   worst 47.0 ps on placement parasitics (C14: 74.4 ps),
                        none over 55 ps (C14: 97 pins)

Routing (R08a, stopped; R08)
----------------------------

R08a ran the global route with a hold margin of 16 ps on every endpoint.
``repair_timing -hold`` found 17,492 endpoints under the margin and had not
finished its first iteration 35 minutes later; it was stopped. The worst
hold endpoints at the global route were the first-stage SRAMs' write
registers on clk_qtr (-33.9 ps before repair): ``u_ingress_rx.out_beat``
launches 235.6 ps after the clk_qtr pin and the write register captures at
299.5 ps at FF, 64 ps later, on C16's placement parasitics.

R08 puts the extra margin on those 512 registers alone (see above):

.. code-block:: text

   slew repair          58 buffers on 28 nets, 1 resized
   hold repair          1,574 endpoints, 2,450 hold buffers (R06: 776)
   after repair (GR)    setup SS +6.8 / +38.9 / +18.7 ps;
                        hold FF -1.5 / +5.1 / +5.1 ps
   instances            56,693, 58.3% of the core
   detailed route       7 passes: 23,216, 3,435, 2,603, 60, 5, 2, 0
                        violations; 1 h 31 min (R06: 1 h 37 min), peak
                        24.9 GB, beside the top's router with up to 9 GB
                        in swap
   antennas             0 net and 0 pin violations

Finish (F08)
------------

Fill, extraction, GDS and hand-off views (Liberty one corner a session),
no ECO. On the router's parasitics, both corners in one session:

.. code-block:: text

   setup at SS          +10.4 / +55.3 / +22.5 ps (F06: +32.4 / +58.3 / +25.1)
   hold at FF           -2.4 / -0.4 / -0.8 ps, TNS -2.6 / -0.4 / -0.8 ps
                        (F06: -3.9 / -4.1 / -12.0 ps, TNS -1,349.9 ps on
                        clk_qtr); worst scan_in[4] into lnk_block[0]_reg
   electrical           no pin over a limit (final_electrical.txt empty)
   instances            56,693, 58.3% of the core, SLVT 1.9%

``make scan-shift-ingress_port SCAN_STAGE=final`` on F08: 24 of 24 chains
shift the pattern through (798 to 831 flops, 349 s in Icarus), and the
broken chain fails as expected. Picture:
``images/ingress_port_final_f08.png`` (M2 and M5).

Sign-off (SG10)
---------------

``signoff run signoff/ingress_port.toml -j 6 --record`` on F08 (``3642659``),
28 minutes beside the top's resumed detailed route:

.. code-block:: text

   SIGNOFF FAIL ingress_port (not signed off): 24 passed; failed:
   electrical; open: slack, clocks

   electrical  fails only on its pending row: "nothing fails under the
               pending row ingress_port:electrical:slew/*: remove the row"
               (SG9: 46 slew pins at SS); the row is now removed
   slack       setup +12.1 ps; hold in shift -9.6 ps at FF (rst_qtr_n into
               rst_qtr_q_reg/D, 6 endpoints) and -2.7 ps at TT (the same
               path); in func -4.2 ps at FF (scan_in[4] into
               lnk_block[0]_reg/SI, 5 endpoints); SG9: -12.0 ps on 350
   clocks      clock slew at TT 61.2 ps at 2 pins,
               u_link_tx.word_select[50]_reg (SG9: 77.3 ps at 72); port
               skew at SS 96.7 ps against 48.8 ps,
               u_link_tx.send_pointer[1][3]_reg at 379.5 ps against a mean
               of 282.8 ps (SG9: 91.2 ps), at TT 71.5 ps and at FF 56.8 ps
               (u_link_tx.credits[1][0]_reg)
   pass        lvs, drc, routing, ir, power, rtl, equiv, gatesim 24 of 24,
               bench 17 of 17, coverage, mutants, sdc, constrained,
               exceptions, crossings and the rest

Figures written to ``runs/signoff.csv``: cell area 11,018 um2, power
31.9 mW, wire length 545,265 um.

Reading
-------

- The split leaves took the clock-slew miss from 72 pins to 2, both just
  over the limit (61.2 ps). Splitting at a shorter span than 60 um, or by
  load as well as span, would take the last two; not tried.
- The targeted hold uncertainty took the first-stage write registers out
  of the misses, and the 5 ps margin the clk_core and clk_half misses of
  F06. What is left at sign-off is a handful of input-port paths (the
  clk_qtr domain reset input in shift, a scan input into a shift pin in
  func), which the flow times with both corners in one session and the
  scan controls free, and which no stage after routing repairs.
- The port skew is the link transmitter's send pointers and credits: the
  tree puts them 97 ps after the other port registers at SS, and neither
  the split nor the balance moves them. Not changed.
- Setup lost 22 ps at clk_core against F06 (+10.4 ps) with 1,663 more
  hold buffers, and is met.

Not run: an ECO on the routed database for the remaining endpoints; flat timing,
idle power and the clock-tree check with F08 (they need a finished top).
