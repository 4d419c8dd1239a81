C13, R05 and F05: the rebuilt top routed and finished
=====================================================

``make views-corner_turn`` at ``a89e557``, 8 threads, on T07's placed top
and the partition's views of F04. The partition's own stages were held with
``make -o build/ingress_port/place.odb -o build/ingress_port/cts.odb``: its
tree stage predates the merge of the trunks into ``flow/cts.tcl``, so make
would build it again, and its route after it (see "The partition's tree
stage on the merged script" below).

The tree stage (C13)
--------------------

The tree stage took 36 minutes and repeats C12 (the same trunks, at
``f9b55b6``) to within 1.2 ps at every figure it reports:

.. code-block:: text

   setup slow clk_core  endpoints  30026  worst    -39.4 ps  total      -65.6 ps
   hold  fast clk_core  endpoints  30026  worst   -235.5 ps  total  -271954.1 ps
   [INFO RSZ-0032] Inserted 9403 hold buffers.        (func, fast corner alone)
   [ERROR RSZ-0060] Max buffer count reached.
   [INFO RSZ-0032] Inserted 10348 hold buffers.       (shift)
   [ERROR RSZ-0060] Max buffer count reached.
   latency slow clk_core  min   90.7 ps  max  956.3 ps  spread  865.5 ps

Register clock latency at SS on the tree stage's database, before hold
repair (placement parasitics, M5 clock wires):

.. code-block:: text

   registers clk_core  min / median / 95% / max   110.0 /  886.5 /  935.6 /  956.3  (n 13691)
   registers clk_half  min / median / 95% / max   590.5 /  924.8 /  946.8 /  947.8  (n 397)
   registers clk_qtr   min / median / 95% / max   594.5 /  936.6 /  961.5 / 1012.8  (n 4331)

About 1,280 clk_core registers sit between 500 and 800 ps, 100 to 400 ps
before the rest. They are the link receivers' registers on leaf nets below
taps 2, 5, 6, 7, 9, 15 and 16, the taps nearest the source. The balance
puts in one delay buffer a group a round, and its leaf phase still had 135
groups to raise in its tenth and last round (the gate phase 56 of 62).
Those gaps are what the hold passes then pay for, up to their caps.

Two trials of the tree stage alone on the same placement (4 threads, not
the flow's 8) tested the balance with several buffers a round:

- CT5a, gate groups at one BUFx4 for each 40 ps of gap: the gate phase
  ended in six rounds, but the register latencies did not move, since the
  early registers are not behind gates.
- CT5b, also leaf groups at one BUFx12 for each 20 ps: the leaf phase put in
  3,057 buffers and ended in its third round. Before the timing repair,
  clk_core's hold TNS at FF fell from -264,357 to -74,364 ps, but its worst
  hold went from -235.5 to -523.9 ps, its latest register from 956.3 to
  1,001.7 ps, and setup at SS from -464.4 to -605.8 ps (TNS -4,774 to
  -248,023 ps). Twenty picoseconds undercounts a BUFx12 on these nets, and
  the late groups overshoot. It was stopped in the setup repair.

Neither went into the flow.

Routing (R05)
-------------

Global routing found no overflow (M2 15.7%, M3 15.0%, M4 11.1%, M5 9.0%,
M6 13.3%, M7 1.1%). Its repairs put 132 buffers on 88 slew misses, and the
setup repair took clk_core from -320.5 to -188.8 ps, removing 41 buffers,
inserting 389 and resizing 651 instances. The detailed router stopped after
its two passes, as ``route.detailed_passes = 2`` asks:

.. code-block:: text

   first pass     29,209 violations   53 min
   second pass     4,122 violations   50 min
   [INFO DRT-0267] cpu time = 12:45:23, elapsed time = 01:43:41, peak = 29527.62 (MB)
   [INFO ANT-0002] Found 0 net violations.

The second pass left 361 shorts (M2 143, M3 150, M4 65), 1,538
end-of-line keep-out violations (1,098 on M2), 917 metal spacings (680 on
M3) and 209 cut spacings on V3 to V6. R03 left 3,363 after two passes on
the earlier flow's top.

Finishing (F05)
---------------

Fill put in 430,118 decap and filler cells; ``final.odb`` is 312 MB. Timing
on the router's extracted parasitics (``final_summary.txt``, both corners
in one session):

.. code-block:: text

   setup slow clk_core  endpoints  30026  worst    -83.9 ps  total     -499.1 ps
   setup slow clk_half  endpoints   1044  worst     20.2 ps  total        0.0 ps
   setup slow clk_qtr   endpoints  13737  worst      3.2 ps  total        0.0 ps
   hold  fast clk_core  endpoints  30026  worst   -112.4 ps  total   -36371.2 ps
   hold  fast clk_half  endpoints   1044  worst   -181.0 ps  total    -5642.7 ps
   hold  fast clk_qtr   endpoints  13737  worst   -208.7 ps  total  -556126.6 ps
   utilization 54.7% of 291366.7 um2 core

==============================  ======================  ======================
                                R03 and F02 (earlier)   R05 and F05
==============================  ======================  ======================
Global-route overflow           0 (after R03a)          0
Detailed-routing violations     3,363                   4,122
Setup at SS (ps)                -118.4 / +81.1 / -10.2  -83.9 / +20.2 / +3.2
Hold at FF (ps)                 -461.3 / -225.1 / -225.4 -112.4 / -181.0 / -208.7
Fill cells                      3,927,610               430,118
Instances without fill          81,576                  102,107
==============================  ======================  ======================

The partition's tree stage on the merged script
-----------------------------------------------

The partition's tree stage was run again on HEAD's ``flow/cts.tcl`` in a
scratch folder at 8 threads, from the same placed database. Its reports
match the built tree's but for clk_qtr, by 0.1 to 0.2 ps (setup +23.7
against +23.8 ps, hold at SS +5.8 against +6.0 ps, latency 367.6 against
367.4 ps minimum), and its database differs. The routed partition in these
runs is therefore the tree of ``0519a4f`` (C11), whose ``cts.odb`` make
would build again on the merged script.

Not run: the ECO stage on the top (``eco.passes = "none"``); a third
router pass.
