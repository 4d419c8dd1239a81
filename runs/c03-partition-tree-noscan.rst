C03: partition clock tree without scan flops
============================================

``make cts-ingress_port`` at 4 threads on the placed partition of P03's
settings (no scan flops yet), commit ``5654d8a``. The stage builds the three
trees, balances them, repairs setup and hold in func on placement parasitics,
and then repairs hold once more in shift.

Cause
-----

Nearly every register sits behind two levels of clock gates (a root gate per
unit, then about 330 gates on register groups), and the SRAMs hang off the
first-stage buffer's root gate. The tree builder builds each gated net on its
own, so the first trial had three problems:

- Insertion delay of about 430 ps at SS on clk_core, with the port's driver
  on a 100 um wire (about 90 ps before the first buffer), weak gates driving
  long wires to their trees, and overloaded leaf buffers.
- Gated subtrees 80 to 90 ps apart. The gearboxes from clk_half into clk_core
  (``block_words`` into ``words_q``, 8,200 flops) have no logic between their
  flops, so hold failed at 12,727 endpoints and repair stopped at its buffer
  limit (``RSZ-0060`` after 10,235 buffers).
- The tree builder's own delay chains put the reset pipeline's first register
  94 ps after the clk_core mean, on a port path. Its ``-delay_buffer_derate``
  option is read by a broken test in this release's Tcl
  (``info exists info exists keys(...)``) and has no effect.

Fix
---

- A BUFx16f at each clock pin, tree buffers from BUFx4 to BUFx16f, clusters of
  30 within 60 um, and the tree routed and estimated on M5.
- Inner clock gates moved to the middle of their loads; root gates left where
  the placer put them, which gave clk_core 50 ps back.
- SRAM clock pins taken off before the tree and hung one buffer below their
  gate after it, so that the SRAMs are clocked early. Their 50 ps input hold
  then needs no buffers, and their 218 ps read delay keeps the read side safe.
- A balance step on measured latencies: delay buffers in front of early gates
  and leaf nets, and late leaf nets moved up the tree builder's delay chains.
  The divided clocks are aimed 50 ps after clk_core, which takes the
  clk_half to clk_core gearboxes out of hold trouble and costs the few
  clk_core to clk_half paths a handful of buffers.
- Hold margin 2 ps at this stage.

Results
-------

Median latency at SS before the balance, registers only (ps):

==============================================  ========  ========  =======
Tree                                            clk_core  clk_half  clk_qtr
==============================================  ========  ========  =======
BUFx12 only, clusters of 20 within 50 um        427       347       435
Pin buffers, BUFx4 to BUFx16f, 30 within 60 um  370       318       368
Every clock gate moved to its loads             395       310       386
Root gates left in place (kept)                 344       315       378
==============================================  ========  ========  =======

From ``cts_summary.txt`` and ``cts_shift_summary.txt``:

.. code-block:: text

   setup slow clk_core  endpoints  11227  worst    115.4 ps  total        0.0 ps
   setup slow clk_half  endpoints   7572  worst    235.3 ps  total        0.0 ps
   setup slow clk_qtr   endpoints   1667  worst    649.1 ps  total        0.0 ps
   hold  fast clk_core  endpoints  11227  worst      1.9 ps  total        0.0 ps
   hold  fast clk_half  endpoints   7572  worst      1.9 ps  total        0.0 ps
   hold  fast clk_qtr   endpoints   1667  worst      1.9 ps  total        0.0 ps
   hold  fast clk_scan  endpoints  20811  worst      2.0 ps  total        0.0 ps
   utilization 57.5% of 26112.4 um2 core

=============================================  =============  ============
Figure                                         First trial    C03
=============================================  =============  ============
Hold endpoints before repair (FF, margin)      12,727 (15)    4,519 (2)
Hold buffers                                   10,235, ended  7,151
Shift pass, worst hold before and after        not run        -10.0, +2.0
Register latency at SS, clk_core (ps)          --             334 to 387
Register latency at SS, clk_half (ps)          --             384 to 437
Register latency at SS, clk_qtr (ps)           --             392 to 456
Utilization                                    --             57.5%
SLVT share                                     2.2%           1.8%
=============================================  =============  ============

Latencies are the midpoint of early and late arrival at SS with placement
parasitics, measured from the partition's clock pins.

Not met and not checked
-----------------------

- Insertion delay misses. The partition's budget is 250 ps, and its trees
  come to about 390 ps (clk_core) and 440 ps (divided clocks) at SS. With the
  top's planned 300 ps, clk_core would reach about 690 ps against its 600 ps
  cap and the divided clocks about 740 ps against 710 ps.
- Skew between the three trees was read from placement parasitics only.
- No scan flops were in the database, so the shift pass had only the scan
  enable and the functional paths to time.
