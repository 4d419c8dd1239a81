P03: partition placement with clock gating
==========================================

``make place-ingress_port`` at 4 threads, RTL of ``1545b88`` with the
clock-gating synthesis. Core 113.6 x 229.0 um (2:1), SRAMs in the west and east
columns turned to the logic.

From ``place_summary.txt`` (SS, ideal clocks, 5% derates, uncertainty):

.. code-block:: text

   setup slow   clk_core  endpoints  11227  worst     90.2 ps  total        0.0 ps
   setup slow   clk_half  endpoints   7572  worst    318.7 ps  total        0.0 ps
   setup slow   clk_qtr   endpoints   1667  worst    750.6 ps  total        0.0 ps
   hold  fast   clk_core  endpoints  11227  worst    -17.1 ps  total      -54.4 ps
   hold  fast   clk_qtr   endpoints   1667  worst    -17.1 ps  total    -7340.9 ps
   utilization 53.1% of 26013.5 um2 core
   slvt 1022 of 45817 instances, 2.2%

==============  =======  =======
Figure          P02      P03
==============  =======  =======
Instances       51,997   45,860
clk_core WNS    +123 ps  +90 ps
clk_half WNS    +246 ps  +319 ps
clk_qtr WNS     +682 ps  +751 ps
Utilization     52.8%    53.1%
SLVT            2.0%     2.2%
==============  =======  =======

The worst clk_core path runs from the link transmitter's word select
register, fanned out to 128 data bits through two buffers, to the link output
register (about 12 levels). The hold misses are ideal-clock figures before any
clock tree or hold repair, mostly port inputs straight into registers.

Not run: clock tree, routing, and timing at the fast corner with a tree.
