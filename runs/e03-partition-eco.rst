E03: the partition's ECO on R04's routed database
==================================================

R04 left hold misses at FF in both modes and six slew misses at SS, so the
ECO stage was tried again on R04's database and its own extraction
(``route.spef``), in a scratch build at 6 threads beside the top's routing.
Each attempt ran ``flow/repair.tcl`` as the ``eco.odb`` rule of
``flow/backend.mk`` does, func pass first.

E03a: the stage as it stood
---------------------------

On ``a89e557`` (hold margin 5 ps), the repair and legalization took about
3 minutes, and the detailed router was stopped after its first pass:

.. code-block:: text

   repair: func at slow fast, worst setup 7.3 ps, worst hold -11.2 ps
   [INFO RSZ-0046] Found 2295 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 840 hold buffers.
   repair: 3991 nets to route again
   [INFO DRT-0199]   Number of violations = 4036.
   [INFO DRT-0267] cpu time = 03:27:35, elapsed time = 00:35:37, memory = 25597.68 (MB), peak = 27067.26 (MB)

The repair added 2,002 BUFx2 cells, with legalization moving none more than
4.4 um. Pin access took 7 minutes (E02: 24.5 minutes at 4 threads). The
first pass was clean up to 20% of the die:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     69      0      6      0
   EOL                  0     41      0     42      0     16      0      2
   Metal Spacing      766   1228      0    117      0      8      0      2
   Recheck              0     43      0     35      0      9      0      1
   Short                0    412     34    546      7     53      2     12
   eolKeepOut           0    345      0    159      0     75      0      6

On a database that holds routing, the router's first three passes route only
the nets without wires and keep every other wire in place (``FlexDR::main``
in OpenROAD's detailed router), and each works through the whole die. The
new cells' pins had to be reached between fixed M2 wires, which the spacing
and shorts on M1 and M2 reflect. Only the fourth pass rips up old wires, at
about 105 minutes in at this pace.

Changes
-------

- Hold margin 2 ps in ``[repair]``. Sign-off read hold 0.4 ps worse than the
  flow in shift (SG5: -11.6 ps, the flow -11.2 ps), and the changed nets carry
  no parasitics in the repair, which understates the new buffers' delay. The
  buffers fell from 2,002 to 974.
- One detailed route per ECO. The func pass stops at the incremental global
  route and passes its input's SPEF on, and the shift pass routes every net
  that has no wires. After the func repair at 5 ps the shift pass had 37
  buffers and 73 nets to add, and at 2 ps none, so a separate shift route
  would sweep the die again for a few nets or for none.
- Max slew in the routed func pass. ``repair_design`` stops on RSZ-0074 once
  the incremental global route has read the routes back, so it runs first.
  The nets that it changed are then made again under their own names, since
  the incremental global route leaves nets made before it started without
  guides (E03b below). It put 6 buffers on 3 nets, after which the flow's
  own slew check, in a session with the same commands, found no pin over
  the limit. A check now stops the stage on any net without wires or
  guides.

E03b stopped at that check (``2 nets have neither wires nor guides, first
net11423 net11424``, the nets of ``repair_design``), which the third change
mends.

E03c: wires over the new cells cleared
--------------------------------------

E03c also destroyed the wires of every net with an M2 wire, or a V1 or V2
via, within 0.1 um of a new cell, keeping their guides, so that the first
passes could move them. The func pass took 2 minutes and the shift pass
found nothing to repair:

.. code-block:: text

   repair: func at slow fast, worst setup 7.3 ps, worst hold -11.2 ps, 6 slew misses
   [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 974 hold buffers.
   repair: 1952 nets to route again
   repair: 2267 nets over the new and moved cells to route again
   repair: shift at slow fast, worst setup 4361.8 ps, worst hold 2.0 ps, 0 slew misses

The first pass met 4,668 violations by 30% of the die (E03a: 1,620),
probably because each cleared net is routed again whole, against the same
fixed wires. The clearing was taken out again. The run was stopped 8.6
minutes into the pass, when the machine had no memory left (this router
22.9 GB, the top's router 23.7 GB, 1.6 GB in swap).

Changed scripts, both passes to the global route
------------------------------------------------

With the three changes, both passes stopped at the global route (1 thread) to check
the scripts without a detailed route. All 1,952 nets without wires had
guides. Timing of the shift pass's input, on R04's parasitics, with none on
the changed nets:

.. code-block:: text

   hold  fast clk_core  endpoints  21631  worst      2.0 ps  total        0.0 ps
   hold  fast clk_half  endpoints  14792  worst      2.0 ps  total        0.0 ps
   hold  fast clk_qtr   endpoints   3329  worst      2.1 ps  total        0.0 ps
   hold  fast clk_scan  endpoints  59361  worst      2.0 ps  total        0.0 ps

============================  ==============  ==============  ==============
                              R04             E03a            E03c
============================  ==============  ==============  ==============
Hold margin                   --              5 ps            2 ps
Hold at FF, func (ps)         -11.2           +5.0 (est.)     +2.0 (est.)
Hold at FF, shift (ps)        -11.2           --              +2.0 (est.)
Hold at SS, func (ps)         -10.3           --              +8.1 (est.)
Worst setup at SS (ps)        +7.3            --              +7.3 (est.)
Slew misses at SS             6               not repaired    0 (est.)
New cells                     --              2,002           980
Nets to route again           --              3,991           4,219
First pass                    --              4,036, 36 min   4,668 at 30%
Router memory                 --              27.1 GB         22.9 GB at 30%
============================  ==============  ==============  ==============

Figures marked (est.) are the repair's own, before routing: R04's parasitics,
none on the changed nets.

Not run: a routed ECO database, its extraction and timing, and sign-off on
it. The ECO with the changed scripts was not routed: its router needs
about 27 GB, which was not free beside the top's routing. Every run here used
6 threads, not the flow's 8. Not tried: the HB delay cells, which the
platform's ``*xp*`` pattern bars and which might cut the buffer count; and a
detailed route of the whole partition from its kept guides after the
repair, which R04 suggests takes about 2 h 45 min at 8 threads. DRT-1231 did
not occur.

The three changes were merged into the main line after these runs
(``5ca9984``), with the ECO still off. ``flow/repair.tcl`` and the
``[repair]`` table are inputs of the tree stage at both levels, so the next
``make`` builds both levels' trees and everything after them again; the
merged scripts have not routed an ECO yet.
