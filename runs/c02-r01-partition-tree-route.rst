C02 and R01: partition tree with hold repair let run, and global routing
========================================================================

``make final-ingress_port`` at 4 threads on ``c13c0b9``: the tree of C01,
with hold repair allowed up to 40% new buffers and the stage going on when it
runs out. The tree itself is the same as in C01.

.. code-block:: text

   latency slow clk_core  min  207.3 ps  max  471.3 ps  spread  263.9 ps
   latency slow clk_half  min  360.4 ps  max  493.8 ps  spread  133.4 ps
   latency slow clk_qtr   min  362.9 ps  max  474.9 ps  spread  112.0 ps

Hold repair after the tree inserted 13,150 buffers and left hold at -81 ps
(FF) and -133 ps (SS). The shift pass inserted 4,267 more and met hold in
``shift`` (+1.7 ps at FF). Utilization rose from 54.1% to 60.9%.

Global routing (M2 to M6) ended without overflow; M3 is the busiest layer.

.. code-block:: text

   M2    374096   142091   37.98%   0 / 0 / 0
   M3    784498   364084   46.41%   0 / 0 / 0
   M4    650272   178530   27.45%   0 / 0 / 0
   M5    687908   178114   25.89%   0 / 0 / 0
   M6    490713    16249    3.31%   0 / 0 / 0

Repair on global-route parasitics then met setup and hold at both corners:

=====================  ==================  ==================
Figure                 after global route  after its repair
=====================  ==================  ==================
Setup SS, clk_core     -5.1 ps             +20.8 ps
Setup SS, clk_half     +168.3 ps           +82.1 ps
Setup SS, clk_qtr      +56.6 ps            +38.2 ps
Hold FF, worst         -35.7 ps            +1.6 ps
Hold SS, worst         -51.5 ps            +2.2 ps
Utilization            60.9%               61.3%
Instances              66,953              68,450
=====================  ==================  ==================

The hold buffers cover skew that the tree should not have had: clk_core still
spreads 264 ps at SS over all its clock pins, against the 100 ps target, and the buffers take seven
points of utilization. A tree whose registers lie within 53 ps of each other on clk_core at SS was
built on the partition without scan flops in the same period (C03). Its flow
change is merged but has not run on the scanned partition. Detailed routing, ECO, fill, GDS and the whole sign-off run had not
finished when this record was written.
