P05: full scan at both levels
=============================

Every flop is swapped for its scan twin in the floorplan stage
(``flow/scan_swap.py``) and stitched by location after global placement
(``flow/scan_stitch.py``). The partition ran on ``6c82b23`` at 4 threads; the
top ran on the RTL of T03 (the allocator fix was not yet in that build), at 4
threads.

``swapMaster`` refuses a master with more pins (ODB-0045), so each flop is
deleted and created again under its own name. Until stitching, SI shares the
flop's D net. ``repair_design`` skips nets held constant by case analysis, so
the placement stage lifts the case analysis on ``scan_enable`` and
``scan_mode`` around it. Before that, one port drove all 19,266 SE pins.

===========  ========  ======  ======  ==========
Level        Tree      Flops   Chains  Length
===========  ========  ======  ======  ==========
ingress_port clk_core  10,380  13      798 to 799
ingress_port clk_half  7,224   9       802 to 803
ingress_port clk_qtr   1,662   2       831
corner_turn  clk_core  13,631  17      801 to 802
corner_turn  clk_half  400     1       400
corner_turn  clk_qtr   4,331   6       721 to 722
===========  ========  ======  ======  ==========

No chain crosses trees, and each synchronizer's first stage sits directly
before its own second stage, so no chain ends on one.

.. code-block:: text

   setup slow   clk_core  endpoints  21631  worst      8.2 ps  total        0.0 ps
   setup slow   clk_half  endpoints  14796  worst    229.6 ps  total        0.0 ps
   setup slow   clk_qtr   endpoints   3329  worst     76.3 ps  total        0.0 ps
   hold  fast   clk_core  endpoints  21631  worst    -11.5 ps  total      -59.5 ps
   utilization 59.5% of 26112.4 um2 core
   slvt 1022 of 47015 instances, 2.2%

Two faults followed:

- The core was sized from the netlist before the swap, so the partition
  started at 59.5% instead of 53%. ``flow/floorplan.py`` now counts every
  flop at its scan twin's area.
- The partition's scan pins had no budget in ``func`` (48 unconstrained
  endpoints in the flow's check), and at the top the 600 ps budget on
  ``scan_in`` left nothing for the 400 ps wire to ``u_port3``: the top missed
  clk_qtr by 294 ps and clk_half by 136 ps on ``scan_in[96..119]``. The
  partition now has the link's 600 ps budget on its scan pins, and the top
  150 ps.

The shift simulation (``scripts/scan_shift.py``, Icarus with the kit's cell
models and a 50 ps clock-to-output on flops) passed 24 of 24 chains on the
placed partition in 584 s and 120 of 120 on the flat top in 2,996 s. With one
flop skipped on chain 5, chain 5 alone failed (435 of 864 bits wrong from
shift 799). The simulation checks connection and polarity only, without SDF.
