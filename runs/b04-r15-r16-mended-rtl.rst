B04, B05, M06, P10 to F11, SG14, P11, C24, R16, T10, C25, R17: the mended RTL and its new layout
===================================================================================================

The machine was new, so every stage ran from the sources. Two builds ran
side by side: the partition at ``fb691ad`` (the RTL before the mends, in
a separate checkout) to carry the flow's hold sessions through the
detailed route for the first time, and both levels at the mended RTL.

Bench on the mended RTL (B04, B05, M06)
---------------------------------------

The mends change ``stream_align``, ``frame_reader``, ``ingress_rx``,
``phase_tracker``, ``first_stage_buffer``, ``ingress_port``,
``reset_control``, ``corner_turn`` and ``allocator``; the commit messages
from ``f1660b0`` to ``670ea55`` give each cause. Each adds a directed part
to an existing run. B04 ran the new bench and cases on ``fb691ad``'s RTL:

.. code-block:: text

   FAIL  bench        6 of 16 items passed, 53 s
     fail delays         160 errors  antenna 1.25 carries frame f+2 (write released in a last block)
     fail ingress_pause 1029 errors  stale rows of a re-sent round read four frames later
     fail port_skew       28 errors  no beat in clk_qtr cycle 5428 with ready high (offset F-engines)
     fail egress_stall   642 errors  port 2's rows of whole frames sent missing after a relock
     fail reset_qtr      512 errors  streams 6 and 7 lost to the beat taken before the reset acts
     fail reset_half     281 errors  DELAY written during the reset reads back 0
     fail reset_phase     48 errors  a row with another stream's samples sent as present
     fail reset_all      273 errors  DELAY written during rst_n reads back 0
     fail axi             12 errors  AXI4-Lite readies rose at edge 2, expected 14
     fail errors         hang        one corrupted round start stops the block
     pass workload, reset_core

A check of the documents against the merged RTL then found that a port
whose reader is stalled, and which drops every burst of two frames and
relocks on its own sequence, writes frame f+4 over unread rows of frame f.
``670ea55`` makes such a write wait. The case is the last part of
``egress_stall``:

.. code-block:: text

   RTL                                   egress_stall
   d1861aa (before the wait)             514 errors
   the wait four frames ahead alone      129 errors (port 1 stream 1 of one frame lost at the retire edge)
   670ea55                               pass

B05 and M06 (``78d6fbd``, whose RTL is ``670ea55``'s):

.. code-block:: text

   PASS  bench        16 of 16 items passed   12 runs, 24.9 s of simulation, port rate 100%
   PASS  coverage     lines 100%, branches 99.59%
   PASS  mutants      26 of 30 (86.7%), 16 of 20 control (80%)
         survivors: frame_reader stop_request reset value (6), allocator
         port_free after pair (2, 2) in the lead-2 wavefront (17), a transpose
         row gate's clock (18), an X-port gate enable (26), a retirement of one
         row of port 1 (90), link_tx eligibility (96), core_running inverted
         (105), a retirement that meets an update (109)

The partition at fb691ad with hold repaired before the detailed route (P10, C23, R15, F11, SG14)
------------------------------------------------------------------------------------------------

``make views-ingress_port`` at ``fb691ad``, 8 threads:

.. code-block:: text

   stage                 setup SS (ps)            hold FF (ps)             buffers
   place (P10)           -0.4 / +218.9 / +57.0    -9.4 / -1.6 / -1.7
   tree (C23)            +13.4 / +71.5 / +17.9    met                      3,297 func, 1,657 shift hold
   global route (R15)    +24.9 / +66.8 / +7.9     -15.8 / -0.6 / -33.1
   func hold session                              +5.0 / +5.0 / +5.2       2,204 + 10
   shift hold session                             +5.0 (clk_scan)          309
   detailed route        22,868 / 3,257 / 2,376 / 90 / 11 / 8 / 0 violations, 1 h 38 min, 0 antenna
   finish (F11)          +14.0 / +60.7 / +15.1    +0.9 / -7.4 / +3.4 (both corners, one session)

SG14 ran sign-off's timing checks alone on F11 (``--only
slack,clocks,electrical,parasitics``):

.. code-block:: text

   PASS  electrical   13 of 13
   PASS  parasitics   3 of 3
   OPEN  slack        32 of 36: setup met (+11.5 ps); hold/func/FF -7.4 ps,
                      head_stream[5]_reg to u_stream_align.hdr_stream[5]_reg/D,
                      5 of 39,425 endpoints; hold/func/TT -1.0 ps,
                      head_flags[0]_reg to u_stream_align.hdr_flags[0]_reg/D,
                      2 endpoints; the same in shift
   OPEN  clocks       15 of 16: port_skew/func/SS/clk_core 56.9 ps against
                      48.8 ps, g_transpose[3].u_transpose.row_data[107]_reg

.. image:: images/ingress_port_final_f11.png
   :width: 300

F11 (M2 and M5, ``make image-ingress_port``).

The hold sessions removed the input-port misses of SG11 (scan_in[4],
rst_qtr_n). What is left is the receiver's head beat from clk_qtr into the
stream aligner's header registers in clk_half: those paths met 5 ps at
the global route and lost about 12 ps in the detailed route. ``178f3d1``
gives those 59 clock pins the 24 ps of hold uncertainty that the
first-stage write registers take. R15's detailed route took half of R12's
3 h 22 min on this machine, in the same seven passes.

The mended RTL (P11, C24, R16, T10, C25, R17)
---------------------------------------------

A first build at ``d1861aa`` (P11a) was stopped after the partition's tree
when ``670ea55`` changed the RTL. The partition's route was started again
at ``178f3d1`` when SG14 showed the header registers' hold.

.. code-block:: text

   run    level          stage            setup SS (ps)              hold FF (ps)               other
   P11    ingress_port   placement        +17.2 / +187.5 / +40.3     -13.3 / +1.0 / -0.6        49,713 cells at synthesis (45,640 at fb691ad),
                                                                                                core 29,629 um2 (28,691), 53.7%
   C24    ingress_port   tree             +8.3 / +60.7 / +42.0       +2.0                       3,806 func, 451 shift hold buffers, 57.2%
   R16    ingress_port   hold sessions                               +3.4 / +5.1 / +4.9         2,477 func, 266 shift hold buffers, 58.0%
   T10    corner_turn    placement        +8.4 / +206.0 / +67.9      -4.9 / -1.8 / +12.8        core 298,404 um2, 53.5% (T07: -29.0 ps on clk_core)
   C25    corner_turn    tree             -55.2 / +10.9 / +10.1      -399.7 / -155.5 / -201.6   func hold pass stopped at its cap (RSZ-0060, 9,231),
                                                                                                7,860 shift hold buffers

At placement the top now meets setup on clk_core: the allocator's loop no
longer sets the worst path, since no pointer loads from the accept. After
the tree the worst clk_core paths are the divider's counter (-55.2 and
-37.7 ps, clocked at the head of the trunk) and a link receiver's reset
register into an X-port clock gate (-32.1 ps). The partition grew by 9% at
synthesis, mostly the first stage's retirement and the per-row checks, and
its core by 3.3%.

The partition's global route (R16) has no overflow and reads +27.7 /
+51.8 / +53.5 ps at SS after its setup repair. The hold sessions at FF
alone start from -4.9 / -22.3 / -22.0 ps (the header registers now aimed
24 ps further from the edge) and end at +3.4 / +5.1 / +4.9 ps. The top's
global route (R17) has no overflow either, and its setup repair leaves
-81.9 / +6.6 / +5.7 ps at SS (hold at FF down to -231.7 ps, not
repaired). Both detailed routes were running when this record was
written. R16's detailed route then ended clean after eight passes
(24,283 / 3,474 / 2,371 / 80 / 10 / 10 / 1 / 0), and R17's after nine
(29,573 / 4,255 / 2,918 / 131 / 6 / 1 / 1 / 7 / 0), both with no antenna
violation.

F12 finished R16 without an ECO (84,703 fill cells, GDS and views):
setup +12.1 / +51.0 / +16.7 ps at SS, hold at FF -5.3 / +0.9 / -1.3 ps
with both corners in one session. SG15 ran sign-off's timing and routing
checks on it:

.. code-block:: text

   PASS  routing      5 of 5
   PASS  parasitics   3 of 3
   FAIL  electrical   11 of 13: slew/func/SS and slew/shift/SS, place4914/A 322.8 ps (at most 320)
   FAIL  slack        32 of 36: setup met (+11.4 ps); hold/func/FF -4.3 ps, scan_in[10] to
                      u_link_tx.g_group[1].g_slot[1].words_q[645]_reg/SI, 5 of 39,946 endpoints;
                      hold/func/SS -2.1 ps and hold/func/TT -1.7 ps on the same path (1);
                      hold/shift/FF -1.5 ps, a link_tx shift path (3)
   FAIL  clocks       16 of 17: port skew passes, so its pending row is stale and removed

The header registers that SG14 found at -7.4 ps now meet hold. What is
left is one scan input's path at every corner and three shift paths at
FF, within 4.3 ps. The pending rows now name SG15's items.

.. image:: images/ingress_port_final_r16.png
   :width: 300

F12 (M2 and M5).

Open
----

- The partition's own mutant draw on the mended RTL (M07) catches 22 of
  30 against a bar of 26, and 24 with the directed parts of ``85b5250``;
  the top's passes at 27 of 30 and 17 of 20 (M07). M08 repeats both draws
  on ``7d3d1d8``: the top 27 of 30 and 17 of 20, the partition 24 of 30
  (bar 26) and 17 of 20.
- Building a directed part of ``errors`` showed three variants of a relock
  two frames back, behind the frames that the reader had handed to the
  link, where the unmutated RTL and the model disagreed. A trace of port 1
  found two of them to be one RTL fault: ``burst_retired`` loaded only with
  ``write_valid``, so a burst cut by a retirement between its beats, with
  the write stage empty at that edge, was committed and a row of the
  passed frame came back as data four frames later. ``7d3d1d8`` mends it,
  and the first rewind of ``ingress_pause`` now shows it (B06: 129 errors
  on ``831580d``'s RTL, frame 114 antenna 0.6 sent as data; all twelve runs
  pass on ``7d3d1d8``). The third variant is a relock that meets the reader
  in mid-block: the reader reads rows of the block in progress as missing
  until the restart reaches it (``MISSING_ROWS`` seven above the model's),
  which the documents leave open.
- R16 and R17 are of ``178f3d1``'s RTL, which lacks ``7d3d1d8``'s enable,
  so both levels must be laid out again.
- No sign-off run has read either level of the mended RTL.
