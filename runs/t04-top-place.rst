T04: top placement with the allocator's accept registered
=========================================================

``make place-corner_turn`` at 8 threads on ``06f2253``, the RTL of T03 with
the allocator's accept registered (review finding R17), on the abstract of the
placed partition (P04). Synthesis gave 57,813 instances (53,390 without
buffers and ties, 18,422 flops). The floorplan took 25 minutes and placement
28, both mostly in the supply check of the M7 to M9 grid.

.. code-block:: text

   setup slow   clk_core  endpoints  16163  worst     23.6 ps  total        0.0 ps
   setup slow   clk_half  endpoints    614  worst    596.1 ps  total        0.0 ps
   setup slow   clk_qtr   endpoints   9398  worst    110.1 ps  total        0.0 ps
   hold  fast   clk_core  endpoints  16163  worst    -14.3 ps  total     -152.2 ps
   hold  fast   clk_half  endpoints    614  worst    -17.2 ps  total    -1076.6 ps
   hold  fast   clk_qtr   endpoints   9398  worst      5.4 ps  total        0.0 ps
   utilization 53.3% of 268738.6 um2 core
   slvt 1128 of 60357 instances, 1.9%

===================  ==============  ==============
clk_core             T03             T04
===================  ==============  ==============
Synthesis, ideal     -38 ps          +226 ps
Placement, WNS       -217.8 ps       +23.6 ps
Placement, TNS       -560.8 ns       0
Failing endpoints    5,855           0
===================  ==============  ==============

The worst path is now the X-port readers' phase flag. One flop,
``core_half_next_reg``, feeds the slot logic of all four readers across the
north band, and placement put four buffers on it:

.. code-block:: text

   core_half_next_reg/QN                              57 ps
   4 buffers across the X-port row                   509 ps
   ... 11 cells of slot logic ...
   g_xport[3].u_reader.next_slot[1]_reg/D            905 ps   slack +23.6 ps

A copy of the flag in each reader would take about 250 ps off this path. It
is left as it is because the path meets, and the clock tree and scan flops
still have to be paid for.

Not checked in this run: clock trees, scan flops, routing. The figures rest on
the partition's placed abstract with ideal clocks.
