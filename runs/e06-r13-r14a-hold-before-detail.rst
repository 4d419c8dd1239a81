E06, R13, F10, X03, SG13, R14a, R14b: the partition's ECO, the top routed clean and finished, and hold repair before the detailed route
=======================================================================================================================================

The build folder of the last session was still on the machine. The
partition's routed database was R12's (on C20's tree, ``187764b``), its
tree stage C22's (``6d0733d``), and the top's tree C21's. The runs below
were started with make's ``-o`` on the databases that were not to be
built again (the partition's ``route.odb``, the top's ``cts.odb``), so
E06 repaired R12's routed database and R13 routed C21's tree on C22's
clock-tree abstract. A clean rebuild routes the partition from C22 and
the top from a tree built again at the current commit.

ECO on R12 (E06, stopped)
-------------------------

``4dc9203`` turned the partition's ECO on. Its three sessions read R12's
own extraction (``route.spef``):

.. code-block:: text

   session               corners      worst hold before      repair
   func, setup pass      slow, fast   -3.1 ps (clk_half)     none needed (setup +4.7 ps)
   func, hold pass       fast         -4.7 / -3.1 / -0.4 ps  168 buffers on 173 endpoints,
                                                             then +4.0 / +4.1 / +4.3 ps
   shift, hold pass      fast         -13.3 ps (31 ends)     17 buffers

The func pass at the fast corner alone read the same three worst paths
as SG11 on F09 (-4.7 / -3.1 / -0.4 ps, clk_core / clk_half / clk_qtr).

The shift pass left 367 nets to route. Its detailed route stopped 20%
into its first pass on DRT-1231 (no access point for
``u_stream_align.row_flags[2][94]_reg/SE``, a pin on the scan-enable net
``net6957`` that the repair had not touched), the first time without a
remedy. ``flow/repair.tcl`` now catches that error, reads the pin from the
router's output (``tee``), makes its net again and routes it globally, and
runs the router once more, four times at most. Run again, the shift pass
went past the same point without the error. But the router's first pass
then took 50 minutes (beside R13's router, with 3 to 6 GB of swap in use)
and ended with 23,227 violations, as R12's own first pass did (23,117): it
redoes the whole die, so the ECO costs about a whole detailed route. It
was stopped 30% into its second pass, and the ECO is off again
(``77d3c3f``). F09 and SG11 stay the partition's latest finished database
and sign-off run.

Top route on C21 (R13)
----------------------

R13 runs ``route.tcl`` on C21's tree with C22's clock-tree abstract of the
partition, at 8 threads, with up to ten detailed passes (``4dc9203``):

.. code-block:: text

   global route      0 overflow
   after it          setup SS -151.3 / -61.5 / -206.9 ps, hold FF -77.8 / -98.3 / -244.1 ps
   repair            476 buffers and 41 resized cells on 304 slew misses; setup repair
                     119 buffers, 599 resized (431 of them Vt swaps), 14 pin swaps, 7 clones
   after repair      setup SS -140.1 / -11.6 / -35.9 ps (g_xport[3].u_core_gate/ENA),
                     hold FF -75.5 / -95.1 / -258.9 ps (no hold repair: the top repairs
                     hold at the fast corner alone, and its ECO is off)
                     93,892 instances, 54.4% of the core, SLVT 1.7%
   detailed route    pass 0: 30,639 violations in 1 h 30 min
                     pass 1: 4,540 in 1 h 48 min
                     pass 2: 3,327 in 41 min; pass 3: 131 in 29 min;
                     passes 4 to 6: 2, 2, 0 in 10 min
                     clean in seven passes, 4 h 37 min in all; 0 antenna violations
                     (R09a: 30,425, 4,247, 3,389, 138, 7 in 2 h 12 min)

Both routers ran beside each other until E06 was stopped; their peaks were
25.9 GB (R13) and 25.3 GB (E06) on a 47 GB machine.

Top finish on R13 (F10) and own clock-tree check (X03)
------------------------------------------------------

F10 ran make's ECO (off at the top: a copy of R13), fill, extraction and
GDS on R13, with the partition's F09 views (``make -o`` on them, so that
they were not written again), in 15 minutes. The flow's report, both
corners in one session:

.. code-block:: text

   setup SS     -59.8 / +63.4 / -17.0 ps, TNS -3,226.7 / 0 / -179.2 ps
   hold FF      -82.2 / -106.8 / -217.6 ps, TNS -11,392 / -3,195 / -483,080 ps
   hold SS      -91.1 / -63.5 / -175.0 ps
   slew         184 pins over the limit at SS, worst clone59339/A 549.7 ps
                against 320 ps
   fill         429,950 filler and decap cells; 93,892 instances, 54.4%,
                SLVT 1.7%

Picture: ``images/corner_turn_final_f10.png``.

``make clock-tree`` (X03) on F10 and F09, flat, with both levels' SPEF:

.. code-block:: text

                        SS          FF        limit   F05 at SS
   insertion clk_core   922.0 ps    632.2 ps  600     924.4
   insertion clk_half   971.1       623.8     710     969.0
   insertion clk_qtr    961.6       647.0     710     946.5
   skew clk_core        738.2       430.8     100     495.9
   skew clk_half        148.2       129.0     100     409.1
   skew clk_qtr         103.2        80.8     100     356.3
   clk_core > clk_half   76.8        39.5     100
   clk_half > clk_core  102.7        70.8     100
   clk_core > clk_qtr   202.4       119.3     100
   clk_qtr > clk_core   113.0        75.3     100

Within clk_core the skew is set by the divider's counter
(``u_clock_divider.count[0]_reg`` at -76.7 ps against
``sync_sampled_reg`` at 820.7 ps, SS), which is clocked at the head of
the trunk on purpose (see ``sg8-top-signoff.rst``); within clk_half and
clk_qtr the skew is a third or less of F05's. Four drivers lack
parasitics (limit 10), against 44 on F05.

``make flat-timing`` (X03) on the same databases fails:

.. code-block:: text

   func  SS  setup  -59.8 / +91.7 / +68.5 ps (eligible[6]_reg/D)
   func  SS  hold   -91.1 / -84.5 / -159.4 ps
   func  FF  hold   -89.6 / -65.3 / -125.3 ps
   shift SS  hold   -207.6 ps;  FF  -125.9 ps
   (F05: func setup -83.9 ps; hold SS -97.3 / -156.2 / -183.6 ps,
    FF -112.4 / -94.1 / -115.8 ps; shift -195.3 / -144.0 ps)

``signoff run signoff/corner_turn.toml --only
routing,antenna,placement,macros,grid,lvs -j 6`` on F10 (SG13): placement
(4 of 4), grid (7 of 7) and macros (11 of 11) pass; antenna is N/A (the
kit has no antenna rules); lvs passes all but one item, which fails only
because the pending row for SG8's 138 shorts has nothing left under it
(the row is removed). The routing check (55 minutes)
passes all its items on the layout; it fails only because the pending
rows for SG8's 3,108 router markers and 324 shorts have nothing left
under them (both rows removed). Its tile reports had listed 126 markers
on M3 and M4 in two regions, which the check does not count against the
layout in its verdict. SG13 ends in SIGNOFF FAIL on those stale rows
alone, with 3 checks passed and the rest not run. Not run on F10: drc, the timing groups, ir, power
and the function checks; the top's last whole run is still SG8 on F05.

Hold repair on the global route at the fast corner alone (R14a, R14b, trials)
-----------------------------------------------------------------------------

E06 showed that a session of the fast corner alone reads the partition's
hold as sign-off does, and that a repair after the detailed route costs
another detailed route. The trial moves that repair before the detailed
route. ``route.tcl`` ends at the global route and its setup repair and
writes ``route_global.odb``; a level whose ``route.hold_session`` is
``"fast"`` then repairs hold in two sessions of ``repair.tcl`` with the
fast corner alone, func and shift, each of which routes globally again
and repairs on the global route's parasitics; ``route_detail.tcl`` then
routes the result. The top has no ``route.hold_session`` and runs as
before, without the hold sessions.

The trial ran in a folder of its own (flow copy, 6 threads) on C22's tree:

.. code-block:: text

   route.tcl         setup SS +27.1 / +68.7 / +20.7 ps at the global route, no repair needed;
                     hold FF (both corners) -19.1 / +0.4 / -33.1 ps, not repaired here
   func, fast        -46.8 ps before (the first-stage write registers carry 24 ps of
                     hold uncertainty), 2,368 buffers on 1,518 endpoints, +5.0 ps at the
                     repair's end; after legalization and the incremental global route
                     -4.8 / +5.0 / +5.2 ps, one endpoint under 0
   shift, fast       -3.2 ps before, 155 buffers on 154 endpoints, +5.0 ps after
   route_detail.tcl  read route_hold.odb and began pin access; stopped there, since a
                     detailed route would not have ended in the session

R12's route stage, with both corners in its one hold repair, put in 2,379
buffers. The one endpoint that legalization left at -4.8 ps led to a
second round in the global sessions: when the worst hold after
legalization is negative, the repair runs once more (R14b).

R14b repeated the func session with that round, from the same
``route_global.odb``: the first round repeated R14a exactly (2,368 buffers,
-4.8 ps after legalization); the second found 11 endpoints, put in 11
buffers, and left +5.0 / +5.0 / +5.2 ps after its own legalization and
incremental global route. The change (``route.tcl``, ``route_detail.tcl``,
the global sessions in ``repair.tcl``, ``route.hold_session = "fast"`` for
the partition) is in the flow; the shift session did not run again with
the second round, since R14a's shift session met hold with no endpoint
left. Neither trial went through the detailed route, extraction or
sign-off.

Reading
-------

- The partition's hold at sign-off is left on a few input-port and
  cross-clock paths by 0.4 to 6.3 ps. Repaired at the fast corner alone,
  where the flow reads them as sign-off does, they take a few hundred
  buffers; after the detailed route, that costs another whole detailed
  route (E06), before it, one more global route a session (R14a).
- The top routed clean for the first time, in seven passes; its first
  two passes took about twice as long as R09a's on this machine.
- Not run: the partition's route with the hold sessions through detailed
  routing, finish and sign-off; the top's finish, views and sign-off on
  R13; the own checks on R13.
