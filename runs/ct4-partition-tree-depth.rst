CT4: a shallower clock tree for the partition
=============================================

The plan gives the partition 250 ps of the clock insertion budget, and C11's
tree put the median clk_core register about 380 ps behind the partition's
pin. CT4 looks for the cause at each level of that tree and changes
``flow/cts.tcl`` and the ``[cts]`` table of ``flow/ingress_port.toml``
only. Placement, RTL, constraints and the chains are those of P09.

Every run started from P09's placed partition (``place.odb``) at 4 threads,
beside an 8-thread routing run of the top and other helper runs. Trials ran
the stage's first part (up to the balance, no repair) and were read before
the balance. The whole stage then ran as ``flow/backend.mk`` runs it: the
tree, the balance and the func repair (``flow/cts.tcl``), then the shift
hold pass (``flow/repair.tcl``, ``REPAIR_MODE=shift``). C11's settings were
run again the same way at 4 threads as the reference (run CT4-0 below). It
gave C11's figures within a few buffers (2,457 and 1,185 hold buffers
against 2,453 and 1,200).

Register latencies are the late rising arrival at each register clock pin
(10,380 on clk_core, 7,222 on clk_half, 1,662 on clk_qtr), from the
partition's clock pins, on placement parasitics with clock wires at M5's
resistance. SS and FF were each read in a session with that corner alone.
SRAM clock pins are counted apart.

Where C11's latency goes
------------------------

The register at the median of clk_core, read in CT4-0 at SS:

.. code-block:: text

   clk_core pin and pin buffer (BUFx16f)                       30.9
   wire to the unit gate and u_link_tx.u_root_gate (ICGx2)      59.8
   gate tree to the slot gate: three buffers                  100.1
   u_slot_gate (ICGx2)                                          20.8
   slot tree: root, branch, branch point, leaf buffer         172.7
   register clock pin                                         384.3

Each level has its own cause.

- The tree builder balances gated branches on its own estimate
  (``CTS-0033``, 115 delay buffers in C11): chains of up to 17 buffers ahead
  of the ungated registers (``rst_core_pipe[0]`` at 505 ps in trial A) and a
  BUFx12 ahead of ``u_first_stage_buffer.u_root_gate``, all to wait for the
  latest gated branch. The flow's own balance then aims at the median.
- The unit gates are ICGx2. ``u_first_stage_buffer.u_root_gate`` drove
  21.8 fF at 140 ps slew (91 ps).
- Below each unit gate the tree builder builds a separate tree for the
  gates (clusters of 4) and one for the registers. Between
  ``u_link_tx.u_root_gate`` and its eight slot gates, which sit within
  15 um of one another, it put three buffers of fanout 2 or 3.
- Every gated tree starts with a root buffer beside the gate and a level of
  branch buffers, each driving two loads (about 30 ps each), and the
  branch points that drive the leaves took the two-stage BUFx12 at fanouts
  of 11 to 13 (54 fF, 47 ps and a 71 ps slew into the leaves).
- The slot registers spread over 61 x 187 um, so each level also pays a long
  wire, which no setting removes.

Trials
------

Median register latency at SS before the balance, in ps. Each trial changes
the one before it unless the row says otherwise.

.. csv-table::
   :header: Trial, Change, clk_core, clk_half, clk_qtr

   CT4-0, C11's settings, 380.9, 393.5, 376.0
   A, "CT4-0, unit gates ICGx8DC", 371.9, 384.3, 358.3
   B, "CT4-0, ``-no_insertion_delay`` alone", 457.5, 370.4, 379.2
   C, "CT4-0, BUFx12f, BUFx16f and BUFx24 only", 381.1, 400.9, 378.4
   D, "CT4-0, clusters of 60", 371.3, 392.9, 387.1
   E, "``-no_insertion_delay``, registers on gate nets behind a buffer, unit gates ICGx8DC driving their gates straight, small gates ICGx4 driving their registers straight", 369.8, 355.5, 359.1
   F, "E, the tree root below each gate bypassed, the gate ICGx5", 370.2, 358.1, 350.2
   G, "F, small gates (64 registers or fewer) behind the side buffer too", 334.0, 353.7, 350.2
   H, "G, root and branch buffers bypassed, inner gates ICGx8DC", 340.0, 382.9, 350.1
   I, "H with inner gates ICGx5 and strong buffers only", 324.9, 362.1, 347.4
   J, "H, a BUFx24 repeater after each pin buffer", 348.2, 344.1, 372.0
   K, "J with inner gates ICGx5, every gate moved to the middle of its loads", 366.6, 314.2, 366.7
   F1, "I, a BUFx16f repeater", 328.5, 323.4, 364.1
   L, "F1, BUFx16f leaves", 323.5, 323.6, 360.4
   M, "F1, clusters of 40", 328.2, 323.5, 359.9
   N, "CT4, unit gates moved to the middle of their direct loads", 331.6, 318.6, 335.4
   CT4, "L, the small gates' nets left to the tree builder", 323.5, 330.9, 360.4

B alone is worse: without the split into gate and register trees, the pin
buffer drives the ungated registers and the unit gates over long wires
(42 ps of wire, 129 ps slew at the gate). The split has to be done by the
script instead (E). In G the unit gate of ``u_link_tx`` drives its eight slot gates
and one side buffer (31 fF) instead of 22 gates and a buffer (78 fF), and
the slew at the slot gates falls from 176 to 99 ps. Inner gates of ICGx8DC
(H, J) load the unit gate with 5.75 fF each, and the slew at the slot gates
rose to 199 and 184 ps. ICGx5 has ICGx2's input capacitance. The repeater
helps clk_half, whose pin buffer drove seven unit gates and a side buffer at
the far end of a wire of about 100 um (104 ps of wire, 313 ps slew in I),
and costs clk_core 4 ps. Moving the unit gates towards their loads (K, N)
shortens their own wires but lengthens the wire from the pin: the divided
clocks gain and clk_core, which sets the target of all three, loses 8 to
18 ps.

The stage
---------

F1 to F7 ran the whole stage. With the small gates driving their registers
straight, those registers sat 150 to 200 ps early before the balance, and
units made of them were delayed at their unit gate (seven BUFx4 ahead of
``u_port_registers.u_root_gate`` in F2). With one buffer a round (C11's
setting) four rounds cannot close such gaps, so the step became 25 ps (F1)
and then 32 ps (F2), about one BUFx4 of a chain at SS. Both put about 3,950
hold buffers in the func pass against C11's 2,457, and the shift pass took
2,684 in F1. Letting the tree builder build the small gates' nets again (F4)
took the func pass to 3,364 buffers and the shift pass to 1,708 (1,588 when
CT4a ran the same settings again). F3, which delayed a gate only as far as
its latest register allowed, left the hold repair as it was (3,979 buffers)
with 1,249 balance buffers. F5 left a gate that drives gates straight to the
groups below it: 1,267 balance buffers and 4,908 hold buffers in the func
pass. F6 moved the unit gates to the middle of their direct loads (trial N):
3,350 and 1,154 hold buffers, with clk_core's median 8 ps later. All three
were dropped.

Two runs stopped before the func repair (H1 with CT4a's settings, H0 with
C11's) show where the extra hold work lies. At FF 1,223 clk_half D pins
were below the 2 ps margin in H1 against 344 in H0, and 1,029 of them were
``block_words``. Their data comes from the first stage's ``row_data``
registers on clk_core (behind ``u_first_stage_buffer.u_hold_gate``) with one
inverter and a placement buffer between:

.. code-block:: text

   g_transpose[1].u_transpose.row_data[0]_reg to block_words[1032]_reg, FF
   H0: launch clock 215.2, capture clock 266.5 ps    slack +14.7 ps
   H1: launch clock 180.1, capture clock 253.6 ps    slack  -8.0 ps

The balance now set the divided clocks 50 ps after clk_core as intended,
where C11's tree had left the first stage's registers about 30 ps late
through the tree builder's own delay buffers. The plan builds the clk_core
branches that feed gearbox flops to the divided trees' latency, so the first
stage's hold and capture gates now aim at clk_half's target
(``cts.gearbox_gates``, F7 and CT4). The two registers' clocks then come
9.3 ps apart at FF instead of 39.2 (late arrivals), and the func pass took
3,007 buffers.

The settings of CT4 (branch ``part-tree``, ``d2023bf``):

- no latency balance in the tree builder (``-no_insertion_delay``)
- registers and gates with 64 registers or fewer beside a bigger gate hang
  behind a BUFx16f side buffer, and the unit gates (ICGx8DC) drive their big
  gates and the side buffer with no tree
- a BUFx16f repeater at the middle of each pin buffer's loads
- BUFx16f root, BUFx12f, BUFx16f and BUFx24 in the tree, BUFx16f leaves,
  clusters of 30 within 60 um
- root and branch buffers below a gate bypassed while their loads come to
  four or fewer, the gate becoming ICGx5
- the small gates' nets left to the tree builder
- a balance step of 32 ps, a leaf net that also drives gates delayed on its
  registers alone, and the first stage's hold and capture gates aimed at
  clk_half's target

The rules the tree followed still hold. The clock gates stay where they
were, the unit gates where the placer put them and the inner gates at the
middle of their loads. The root cells are one pin buffer and one repeater
a clock, both BUFx16f in LVT. The unit gates are ICGx8DC in LVT, ``ICG*``
stays in the don't-use list so that repair leaves every gate alone, and
the clock cell threshold step still swaps any other buffer on a clock net
to its LVT twin. The SRAM clock pins still come off before the tree and
hang one buffer below their gate, and the chains are P09's.

The median register's clock path in CT4 at SS:

.. code-block:: text

   clk_core pin and pin buffer (BUFx16f)                        31.4
   wire, repeater (BUFx16f), u_link_tx.u_root_gate (ICGx8DC)    82.9
   wire to the slot gate                                        27.5
   u_slot_gate (ICGx5, 29 fF)                                   64.5
   branch point (BUFx16f, fanout 11) and leaf (BUFx16f, 30)    120.7
   register clock pin                                          326.9

From ``cts.log``:

.. code-block:: text

   cts: 8 side buffers, 12 nets driven directly, 344 nets left to the tree builder
   cts: 398 upper tree buffers bypassed
   cts: clk_core latency 323.5 ps at SS before balance, quantile 0.50 of its registers
   cts: clk_half latency 330.9 ps at SS before balance, quantile 0.50 of its registers
   cts: clk_qtr latency 360.4 ps at SS before balance, quantile 0.50 of its registers
   cts: 512 registers behind u_first_stage_buffer.u_hold_gate aim at clk_half's 373.5 ps
   cts: 512 registers behind u_first_stage_buffer.u_capture_gate aim at clk_half's 373.5 ps
   cts: 305 delay buffers in all
   [INFO RSZ-0032] Inserted 3007 hold buffers.

From ``cts_summary.txt`` and ``cts_shift_summary.txt``:

.. code-block:: text

   setup slow clk_core  endpoints  21631  worst     11.6 ps  total        0.0 ps
   setup slow clk_half  endpoints  14792  worst     64.9 ps  total        0.0 ps
   setup slow clk_qtr   endpoints   3329  worst     42.4 ps  total        0.0 ps
   hold  fast clk_core  endpoints  21631  worst      1.7 ps  total        0.0 ps
   hold  fast clk_half  endpoints  14792  worst      2.1 ps  total        0.0 ps
   hold  fast clk_qtr   endpoints   3329  worst      2.1 ps  total        0.0 ps
   utilization 57.2% of 28690.6 um2 core
   hold  fast clk_scan  endpoints  59361  worst      2.0 ps  total        0.0 ps
   utilization 57.6% of 28690.6 um2 core

Results
-------

Registers only, min / median / max in ps (``cts.odb`` after the shift pass).
CT4a is CT4 without the gearbox targets.

.. csv-table::
   :header: Figure, CT4-0 (C11's settings), CT4a, CT4

   "clk_core at SS", 369.1 / 384.3 / 448.3, 311.5 / 326.8 / 419.1, 311.5 / 326.9 / 419.2
   "clk_half at SS", 421.5 / 441.8 / 483.2, 363.4 / 377.4 / 447.0, 363.4 / 377.5 / 447.3
   "clk_qtr at SS", 420.4 / 441.4 / 479.7, 363.7 / 397.7 / 429.9, 363.7 / 397.7 / 429.9
   "clk_core at FF", 218.3 / 236.4 / 269.3, 194.5 / 210.6 / 255.0, 193.4 / 210.6 / 257.9
   "clk_half at FF", 250.8 / 264.5 / 290.9, 220.1 / 245.7 / 270.7, 220.1 / 245.7 / 270.9
   "clk_qtr at FF", 246.0 / 267.2 / 297.2, 223.3 / 258.7 / 280.7, 223.3 / 258.7 / 280.7
   "Spread at SS, 10% to 90% (core / half / qtr)", 41.5 / 21.5 / 45.9, 21.5 / 33.3 / 48.4, 65.2 / 33.3 / 48.4
   "SRAM clock pins at SS", 283.5 to 327.4, 250.9 to 293.5, 302.3 to 344.9
   "Divided medians after clk_core at SS (half / qtr)", 57.5 / 57.1, 50.6 / 70.9, 50.6 / 70.8
   "Balance delay buffers (tree builder's + ours)", 115 + 127, 0 + 309, 0 + 305
   "Hold buffers func / shift", "2,457 / 1,185", "3,364 / 1,588", "3,007 / 1,589"
   "Setup at SS after the stage", +10.1 / +86.8 / +23.8, +11.6 / +64.9 / +42.4, +11.6 / +64.9 / +42.4
   "Hold at FF after func / shift", +2.0 / +1.4, +2.0 / +2.0, +1.7 / +2.0
   "Utilization after the stage", 57.2%, 57.7%, 57.6%
   "Clock pins over 60 ps slew at TT", 254 of 24740, 188 of 23985, 188 of 23977
   "Run time at 4 threads (tree / shift)", 400 s / 75 s, 392 s / 99 s, 266 s / 69 s

clk_core's median register comes 57 ps earlier at SS and the divided
clocks 64 and 44 ps earlier. The first stage's 1,024 registers now sit with
the divided clocks, so clk_core's 90th percentile is 383 ps. The clock
slews were read at TT on placement parasitics over every pin of a clock net
(sign-off reads the routed database). The worst in all three is an SRAM's
clock pin at 216 ps. CT4 ran while the machine was less loaded, hence its
shorter run time. Peak memory was 1.8 GB for the tree and 2.0 GB for the
shift pass.

Not met and not checked
-----------------------

- The share is not met: 327 ps at the median against 250. The pins sit on
  the north edge, the unit gates 60 to 75 um below them, and each slot's
  registers spread over 187 um of the core's height below a slot gate at
  their middle, so every level pays a long wire. The slot gate itself now
  takes 64 ps (ICGx5 at 28 fF and 96 ps input slew). The next step would be
  trunks of our own below the slot gates, as CT3 built for the top.
- clk_qtr's median ends 24 ps after its target of 374 ps: the balance put a
  BUFx4 ahead of ``u_ingress_rx.u_root_gate`` for the early registers of
  its data gate, which delayed the two big gates beside it as well. F5's
  remedy cost more hold buffers than it saved.
- Hold repair grew by 26% (4,596 buffers against 3,642). It stays in the
  low thousands but did not fall. Apart from the first stage, the rest of
  the growth was not traced path by path.
- 59 of the 305 balance buffers sit ahead of clock gates and toggle while
  the gates are shut, as do the repeaters and side buffers. Idle power was
  not measured.
- The top reads the partition's register latency from
  ``cts.block_latency_ps`` in ``flow/corner_turn.toml`` (380 / 430 / 430 ps,
  from C04). It was not changed, and the top's tree needs it at about
  327 / 378 / 398 ps once the partition is rebuilt.
- The port registers' skew against their clock's mean arrival, which
  sign-off checks, was not read.
- Routing, extraction and sign-off of the new tree were not run, nor the
  scan shift simulation, nor the top's stage on the changed script. The flow pins the partition at 8 threads, and every
  run here used 4. CT4-0 came within 4 and 15 hold buffers of C11, which ran
  at 8, but a ``make`` rebuild will run the stage again at 8 threads.

The changes were merged into the main line after these runs (``1c8eda9``),
with the top's ``cts.block_latency_ps`` set to CT4's medians (327 / 378 /
398 ps). ``flow/cts.tcl`` is an input of the tree stage at both levels, so
the next ``make`` builds both trees again; neither level has been built
through make on the merged scripts.
