C01: first clock tree of the scanned partition
==============================================

``make final-ingress_port`` at 4 threads on the placed partition of P06, with
the first version of ``flow/cts.tcl``: a strong buffer at each clock pin,
clock gates moved to the middle of their loads, SRAM clock pins taken off the
tree and hung on the register tree after it, ``clock_tree_synthesis`` with
sink clustering, then a balance step that adds delay buffers to groups whose
median latency is short, and timing repair at both corners.

The stage stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 12321 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -162.057 | -141651.359 | rst_core_pipe[0]_reg/D
       final |       0 |   10556 |            0 |    +4.7% | -136.119 |  -26630.314 | rst_core_pipe[0]_reg/D
   [ERROR RSZ-0060] Max buffer count reached.

Latency at all clock pins (registers, clock gates and SRAMs) after the tree
and before repair:

.. code-block:: text

   latency slow clk_core  min  207.3 ps  max  471.3 ps  spread  263.9 ps
   latency slow clk_half  min  268.0 ps  max  478.7 ps  spread  210.7 ps
   latency slow clk_qtr   min  292.5 ps  max  453.3 ps  spread  160.8 ps
   latency fast clk_core  min  130.8 ps  max  281.4 ps  spread  150.6 ps

Diagnosis: the spread inside each clock is two to three times the 100 ps skew
target, and hold at SS (-162 ps) is worse than at FF (-95 ps), so the misses
come from skew, not from short paths. The balance step moves groups by their
medians, which leaves the spread inside a group as it was. The scan chains add
one short QN to SI path a flop, and with 150 to 260 ps of skew about 12,000 of
them miss hold, which ran hold repair out of buffers. The partition without
scan had needed 7,169 hold buffers for 4,530 endpoints.

Not done in this revision: a tree that meets the skew target. The routing,
ECO, fill, GDS and view stages are written but have not run on the scanned
partition, and ``signoff run`` has not run whole on either level.
