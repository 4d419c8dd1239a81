CT8: the leaf balance delayed gated registers a second time
===========================================================

SG10 found the partition's link-transmitter port registers late:
``u_link_tx.send_pointer[1][3]_reg`` at 379.5 ps at SS against the port
registers' mean of 282.8 ps (96.7 ps against 48.8 ps), and
``u_link_tx.credits[1][0]_reg`` likewise at TT and FF. CT8 traced their
clock paths on C18's tree (C16's stage repeated) and tried a change to the
balance in ``flow/cts.tcl``, as stand-alone tree stages (``cts.tcl`` alone,
no hold passes) in scratch folders outside the build, at 4 threads (the
partition) and 6 threads (the top), beside the partition's routing.

Cause
-----

Each such register sits behind a small clock gate (an ``ICGx5`` with four
registers) on a leaf net with 30 registers. The balance first puts delay
buffers ahead of each gate (the gate phase: ``balance_buffer_437328`` and
``_507335``, two ``BUFx4``, 63 ps), and then delays each leaf net (the leaf
phase). A leaf net that drives a gate is delayed on its registers alone,
but the test looked for a gate among the net's loads, and the gate was by
then behind its own delay buffers. So the leaf phase delayed the whole net
(three ``BUFx12``, 71 ps), the gate's branch with it:

.. code-block:: text

   clkbuf_leaf_8_clock_side_4/Y          226.0 ps
   balance_buffer_2047489 .. 3017586      331.9 ps  (leaf phase, 30 loads)
   balance_buffer_437328, 507335          395.5 ps  (gate phase)
   _65183_/GCLK (ICGx5)                   422.0 ps
   u_link_tx.send_pointer[3][3]_reg/CLK   422.3 ps  (clk_core's latest)

Change
------

A leaf net is now delayed on its registers alone whenever it drives
anything but the group's registers: a gate, the delay buffers ahead of a
gate, or the buffers of an earlier round. Clock-gate pins are also kept out
of leaf groups, since each gate is a group of its own. A first trial with
the test "more loads than registers" put a second-round buffer ahead of
``_65199_`` (the net then drove one register behind a first-round buffer
and the gate: two loads, two pins counted), and
``u_stream_align.hdr_stream[3]_reg`` came 49.7 ps later (clk_half max 483.0
ps); the test by pin identity mends that.

Partition (placement parasitics, SS unless named)
--------------------------------------------------

==================================  ==================  ==================
                                    C18 (as C16)        CT8
==================================  ==================  ==================
clk_core latency, min / max         260.2 / 422.3 ps    260.1 / 398.9 ps
clk_half latency, min / max         305.9 / 446.0 ps    305.9 / 447.4 ps
clk_qtr latency, min / max          318.6 / 429.9 ps    318.4 / 414.6 ps
clk_qtr at FF, max                  280.7 ps            273.6 ps
send_pointer[1][3]_reg/CLK          421.7 ps            331.0 ps
credits[1][0]_reg/CLK               414.5 ps            318.1 ps
leaf phase, delay buffers a round   163, 76, 13, 3      163, 86, 13, 3
setup after repair                  +10.4 / +71.4 /     +13.5 / +71.6 /
                                    +18.3 ps            +17.8 ps
hold at FF after repair             +1.6 / +2.0 /       +1.7 / +2.0 /
                                    +2.1 ps             +2.0 ps
instances                           52,492              52,789
==================================  ==================  ==================

Top
---

On T09's placement and C18's clock-tree abstract, the top's balance put in
the same number of delay buffers in every round as C19 (792, 274, 97, 82
and 44 in the gate and tap phase; 93, 5, 1, 1; 106, 48, 16, 8, 8, 2 in the
leaf phase). Before the setup repair, setup at SS read -497.4 / -9.8 /
-123.3 ps (C19: -497.8 / -13.9 / -123.3) and hold at FF -442.6 / -178.5 /
-190.9 ps (C19: -442.6 / -176.6 / -191.1); latency spread at SS 866.5 /
738.4 / 768.8 ps, as C19's. The change leaves the top as it was: its
misses come from the trunk targets near 900 ps and the X-port gearboxes
(``ct6-top-tap-balance.rst``). The trial was stopped in its setup repair.

The change is merged. Neither level has been routed or signed off with it:
the partition's figures at sign-off stay SG10's.
