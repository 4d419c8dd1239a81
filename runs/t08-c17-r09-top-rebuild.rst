T08, C17, R09: the top rebuilt with split leaves and five routing passes
=========================================================================

The top was rebuilt from its sources with the partition (see
``c16-r08-f08-sg10-partition-leaf-split.rst``), at 8 threads, after the
machine and its build folder were replaced.

Placement (T08)
---------------

T08 repeated T07 exactly: setup at SS -29.0 / +263.4 / +108.5 ps, TNS
-478.2 ps, hold at FF -5.3 ps before the tree, 67,681 instances, 53.5% of
the core.

Tree stage (C17)
----------------

C17 is C15's stage (CT6's tap groups) with the long-leaf split of
``dcd9796`` and on C16's clock-tree abstract of the partition:

.. code-block:: text

   leaf nets split        12
   trunks                 clk_core to 65 far and 12 near taps, clk_half to
                          2 near taps, clk_qtr to 5 far and 1 near tap
   latency before balance clk_core 766.3 ps, clk_half 683.0 ps, clk_qtr
                          922.0 ps at SS (95th percentile); targets 872.0 /
                          922.0 / 922.0 ps (C15: the same targets)
   after the setup repair setup SS -71.6 / +13.1 / -15.6 ps (C15: -69.6 /
                          +20.4 / +19.1)
   func hold pass (FF)    9,217 hold buffers, stopped at its cap (RSZ-0060);
                          hold FF -402.2 / -23.2 / -40.6 ps after it
   shift hold pass        met with 3,850 buffers (C15: 3,866)
   instances              93,276, 54.3% of the core
   latency at SS          clk_core 81.3 to 945.6 ps, clk_half 485.8 to
                          1,207.4 ps, clk_qtr 462.8 to 1,214.6 ps

The partition's median latencies that the top's balance assumes
(``block_latency_ps``: 327 / 378 / 398 ps) stay those of CT4; C16 balanced
its registers to 324.4 / 374.4 / 374.4 ps, 24 ps under the assumed clk_qtr
figure.

Routing (R09a)
--------------

.. code-block:: text

   slew repair (GR)       494 buffers on 309 nets, 38 resized, at 20% under
                          the limit
   after repair (GR)      setup SS -164.5 / +23.0 / +23.6 ps;
                          hold FF -71.1 / -106.8 / -208.2 ps (no hold repair
                          at the top's global route)
   instances              93,840, 54.4% of the core
   detailed route         five passes: 30,425, 4,247, 3,389, 138 and 7
                          violations (R07 stopped at 4,263 after two);
                          2 h 12 min at 8 threads beside the partition's
                          router, peak 29.3 GB; the 7 left: 2 metal
                          spacings, 4 rechecks, 1 short
   antennas               0 net and 0 pin violations

The third pass took 22 minutes, the fourth 11 and the fifth 2: the router
converged once it could rip up old wires, as the partition's does.

The routed database was lost. ``flow/route.tcl`` was edited (the hold
uncertainty section of ``3642659``, for the partition) while this run was
in its detailed route, and OpenROAD reads its script as it goes: the stage
stopped after the antenna check on ``invalid command name "rom"`` at
line 85, before ``write_db``, and make deleted the half-written
``route.odb``. Only ``route_global.odb`` was kept. A stage's scripts and
settings are not to be edited while it runs.

R09: the detailed route resumed
-------------------------------

The detailed-route part of ``flow/route.tcl``, as a script of its own
outside the repository, on R09a's ``route_global.odb`` at 8 threads: the
same layers, adjustments and five passes. Its first pass met 30,304
violations against R09a's 30,425, so the resumed run does not repeat R09a
exactly. It was still running when this record was written.

Not run on the top after R09a: extraction of a routed database, fill,
views, sign-off, and the own checks.
