P09 and C11: the partition's chains stitched by clock branch
============================================================

The machine that held the built databases was replaced, so the partition
was built again from synthesis on the current flow (``make`` on ``0ab2832``
to ``0519a4f``, 8 threads). Two changes since P08 and C10 take effect here.

Chains by clock branch
----------------------

In C10's tree stage, 11,642 of the partition's 14,969 hold buffers sat on
paths that end at scan inputs alone (9,238 SI pins). The chains were stitched
by location only, so nearly every shift path ran from one clock branch to
another, 30 to 60 ps apart. ``flow/scan_stitch.py`` now takes each tree's
flops by clock branch (the net on their clock pins before the tree: one
clock gate's output, or a root net), in serpentine rows within a branch, and
a chain changes branch only between groups. The chain report gains a column
of branch changes.

.. code-block:: text

   chain  tree       length   wire_um  branch_changes
       3  clk_core      799      2568               0
      12  clk_core      799      4738               2
      19  clk_half      803      5701              19
   tree clk_core: 10380 flops, 13 chains of 798 to 799
   tree clk_half: 7222 flops, 9 chains of 802 to 803
   tree clk_qtr: 1662 flops, 2 chains of 831 to 831

The 24 chains change branch 341 times in all. Their wire grows from 34,051
to 84,404 um, since a chain now follows the gated groups instead of the
shortest path.

Balance stops (C11a, C11b)
--------------------------

The tree stage stopped twice in its leaf balance rounds on the same placed
database:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 579 cts: no clock arrival at u_first_stage_buffer.captured[110]_reg/CLK
   Error: cts.tcl, 588 cts: no clock arrival at block_words[3172]_reg/CLK

A copy of the stage with tracing, run on the same database, moved the same
leaves up their delay chains and passed. A leaf moved up its chain leaves
the arrivals below it unset until the timing is updated, and whether the
next group read them before that depended on the order of the run. The
stage now updates parasitics and arrivals after each move (``63e4bc2`` and
``0519a4f``), and moves nothing from a net that an earlier move emptied.
The third run (C11) passed.

Results
-------

=========================  ==================  ==================
                           P08 and C10         P09 and C11
=========================  ==================  ==================
Placement setup at SS      +8.9 / +175 / -6.9  -0.4 / +219 / +57
Tree stage setup at SS     +12 / +119 / +18    +10.1 / +86.8 / +23.8
Hold at FF after the tree  -45.2 ps            +2.0 ps
Hold buffers (func)        11,037              2,453
Hold buffers (shift)       not recorded        1,200
Balance delay buffers      not recorded        130
Utilization after tree     60.1%               56.9%
Instances after tree       64,834              52,346
=========================  ==================  ==================

Setup is in ps as clk_core / clk_half / clk_qtr, with ideal clocks at
placement and the built tree after it, on placement parasitics. The hold
repair now meets its 2 ps margin at FF in func and shift (C10 stopped short,
RSZ-0064). The register latency at SS spans 246 to 448 ps on clk_core and
363 to 483 ps on the divided clocks, as before: the partition's share of
the insertion delay is still about 380 ps against the plan's 250 ps.

The register at the median of the stage's clk_core latency reading
(``u_link_tx.g_group[2].g_slot[0].words_q[493]_reg``, 384 ps) shows where
that share goes. Its capture clock path in a setup report at SS on C11's
database (placement parasitics) takes 328 ps from the pin:

.. code-block:: text

   clk_core_pin_buffer (BUFx16f)                        22.0
   u_link_tx.u_root_gate (ICGx2)                        50.7
   three tree buffers to the slot gate                  84.8
   u_slot_gate (ICGx2)                                  18.9
   four tree buffers to the register                   146.7

Two gated trees of three and four levels, each built by the tree builder for
its own gate, take 232 ps. A share of 250 ps needs a shallower tree below
the gates (fewer, larger clusters or stronger leaves).

Routing of this database is recorded in R04.
