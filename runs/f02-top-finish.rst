F02: the top's fill, extraction, GDS and hand-off views
======================================================

``make views-corner_turn`` on ``edab6f9`` at 8 threads, from R03's routed
database (3,363 detailed-routing violations left, 236 of them shorts) and
the finished partition's views and GDS. The ECO stage copied the routed
database, as ``eco.passes = "none"`` sets. The stage hashes of routing, ECO
and fill had been brought up to ``edab6f9`` by hand, since R03's detailed
route was resumed by hand from its own global-route database.

.. image:: images/corner_turn_route.png

The picture shows the finished top with M2 (red) and M5 (pink): the four
partitions in a row along the south edge, the X-port slices' SRAM pairs
along the north edge, and the crossbar's M5 bundle in the middle band.

Fill, extraction and reports
----------------------------

The stage placed 3,927,610 fillers. Every supply shape joins its net, and
the macros lie on their grid. On the stage's own extraction, both corners in
one session (``final_summary.txt``):

.. code-block:: text

   setup slow clk_core  endpoints  30026  worst   -118.4 ps  total     -242.3 ps
   setup slow clk_half  endpoints   1050  worst     81.1 ps  total        0.0 ps
   setup slow clk_qtr   endpoints  13737  worst    -10.2 ps  total      -94.2 ps
   hold  fast clk_core  endpoints  30026  worst   -461.3 ps  total   -58171.6 ps
   hold  fast clk_half  endpoints   1050  worst   -225.1 ps  total   -10041.8 ps
   hold  fast clk_qtr   endpoints  13737  worst   -225.4 ps  total  -934915.0 ps
   utilization 54.0% of 291366.7 um2 core
   slvt 1228 of 81576 instances, 1.5%

Setup improved from -198.9 / +11.9 / -96.6 ps on global-route parasitics
(R03) to -118.4 / +81.1 / -10.2 ps on the extraction. The hold figures
carry the tree's spread (C09). Clock latency over all clock pins at SS
(``final_latency.txt``) is 72 to 1,000 ps on clk_core, 472 to 1,354 ps on
clk_half and 672 to 1,094 ps on clk_qtr.

The electrical report (``final_electrical.txt``) lists slew misses at SS on
clock and scan nets that the repairs do not reach: the scan clock's inputs
of the tree builder's mux clones (up to 1,910 ps), the test enables of the
clock gates on scan_mode (``u_axi_gate/SE`` 1,543 ps), and a group of
about 430 ps on the crossbar's select nets.

GDS and views
-------------

The GDS (519 MB, the partitions' GDS merged) and the views were written in
24 minutes: LEF, Liberty at SS, TT and FF, each in a session of its own from
the SDC without set_driving_cell, the netlist, the SDC of both modes and the
SPEF for each corner.

Flat timing on the routed databases
-----------------------------------

``make flat-timing`` on the same databases (both levels' netlists, each
level's SPEF, one session a mode and corner, 4 threads, 35 minutes in all, netlists included):

.. code-block:: text

   func  slow  setup clk_core  endpoints 115306  worst    -87.5 ps
   func  slow  hold  clk_core  endpoints 115306  worst   -653.0 ps  at u_clock_divider.sync_sampled_reg/SI
   func  fast  hold  clk_core  endpoints 115306  worst   -461.3 ps
   func  fast  hold  clk_half  endpoints  59902  worst    -85.9 ps
   func  fast  hold  clk_qtr   endpoints  24749  worst   -194.6 ps  at u_port3/u_ingress_rx.u_skid.skid_valid_reg/D
   shift fast  hold  clk_scan  endpoints 199960  worst   -461.3 ps
   FAIL 50 drivers lack parasitics in part or in full, limit 10

The check fails, as it must on these databases. Besides the hold misses of
the top's tree, 50 drivers have no parasitics in the SPEF, among them the
two low bits of both AXI address inputs, which drive nothing, and nets of
the tree builder's delay buffers (``delaybuf_*``) at both levels. The
delay-buffer nets were not examined one by one.

Clock tree across both levels (finding R6)
------------------------------------------

``make clock-tree`` on the same databases, SS, func, nominal delays (the
SDC's derates and uncertainty removed). Its first start stopped on a name
that the flat timing script also sets (``count``); the fix is in
``scripts/clock_tree.tcl``, and the check then ran:

.. code-block:: text

   insertion clk_core   957.1 ps  limit 600.0 ps  sinks 55592  latest u_port3/u_link_tx...words_q[658]_reg/CLK
   insertion clk_half  1054.9 ps  limit 710.0 ps  sinks 30568  latest cfg_write[3]_reg/CLK
   insertion clk_qtr   1204.9 ps  limit 710.0 ps  sinks 11007  latest u_port3/rst_qtr_q_reg/CLK
   skew clk_core        770.2 ps  u_clock_divider.sync_sampled_reg -> u_clock_divider.count[0]_reg
   skew clk_half        137.8 ps
   skew clk_qtr         434.6 ps
   skew clk_core to clk_half 162.3 ps, clk_half to clk_core 147.6 ps
   skew clk_core to clk_qtr  242.4 ps, clk_qtr to clk_core  410.1 ps

Every insertion and skew figure fails its limit. The largest skew within
clk_core is the divider's own pair, whose counter hangs on the root net
beside the clock pin while the register that samples div_sync sits on the
tree. CT2 reads the causes.

Scan shift and idle power
-------------------------

``make scan-shift-corner_turn SCAN_STAGE=final`` shifted a pattern through
120 of 120 chains of the flat finished netlist (the top's 24 and the four
partitions' 96) in 62 minutes. ``make idle-power-ingress_port`` on the
finished partition with its SPEF read 4.16% of the workload's standard-cell
power when idle (limit 15%; 0.466 against 11.205 mW at TT). The flat figure,
``make idle-power-corner_turn`` on both finished levels with their SPEF, is
11.63% (10.07 against 86.62 mW: the top's own cells 8.21 against 41.80 mW,
of which 6.27 mW idle clock, and four times the partition). The top's own
cells alone idle at 19.6% of their load, since their clock tree runs on
(6.27 mW).

Not done here: the ECO (off), a DRC-clean route, and hold repair of the
ingress ports, whose hold buffers were taken off before routing (R03).
