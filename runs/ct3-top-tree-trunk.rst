CT3: trunks of our own for the top's clock tree
===============================================

CT2 showed that the top's clock latency sits in the structure ahead of the
registers, not in the balance. CT3 replaces that structure in
``flow/cts.tcl`` for the top, following CT2's recommendation, and reads each
step by trials of the stage's first part (up to the tree builder, the
partition trunks and the clock cell threshold; no balance, timing repair or
hold repair), as CT2 did. Latencies are at SS on placement parasitics, with
clock wires at M5's resistance, from the clk_core pin, over the top's own
register clock pins (13,689 on clk_core, 397 on clk_half, 4,331 on
clk_qtr). Every trial and the whole stage read the partition's clock-tree
abstract of the current rebuild (its clock pins at SS: clk_core 246 to
448 ps, divided 363 to 483 ps behind its ports, registers balanced to 381
and 431 ps).

The rebuild's top placement stopped in legalization (DPL-0036) each time it
ran during CT3, so the trials used a placement of our own: the rebuild's
global placement of the top (``place_scan.odb``, stitched) placed with
``flow/place.tcl`` at 4 threads. Its placement check reported 26 tap cells
off the rows below the partitions (y 2.7 to 8.4 um), which were deleted
before the whole stage ran. Every figure below rests on that placement and
on the partition's abstract.

The structure
-------------

- The scan muxes and the divider's cells between its counter and the muxes
  (counter flops, inverter, the two clock buffers) sit beside the clk_core
  pin buffer. The counter becomes SDFHx4, the inverter INVx8 and the
  clock buffers BUFx16f (``cts.source_masters``).
- Each outer clock gate (on a scan mux's net) becomes an ICGx8DC. The
  ungated registers on the mux nets are gathered in squares of 60 um, each
  behind a tap buffer of its own. The tree builder builds only the nets
  below these taps (``clock_tree_synthesis -clk_nets``): the tap buffers'
  nets and every gate's output net, with BUFx16f at the root and BUFx12f and
  BUFx16f below.
- After the tree, each outer gate and tap buffer moves beside the root
  buffer that the tree builder put below it, and the tree builder's repair
  buffers on the mux nets come out (48 of them).
- Each scan mux then drives buffers of its own: one heads a trunk to the
  taps far from the spine's line (more than one step), one a trunk to the
  near taps, and one a trunk to the partitions' pins. A trunk is a spine
  along x at the mux's height with a BUFx12f every 120 um, and from the
  spine point before each tap a branch along x and then y with a BUFx12f
  every 120 um. A spine point drives its two longest branches itself and
  the others through a hub, eight branches to a hub below it. The divider's
  counter hangs on the head of the first clk_core trunk.
- The partitions' chain delay buffers go ahead of each pin's first branch
  buffer, as they went ahead of the old chains.

A buffer chain on M5 at SS (12 stages, M5's resistance and capacitance,
no coupling) set the trunk cell and its step:

.. csv-table::
   :header: Cell, "60 um", "100 um", "150 um", "200 um"

   BUFx12f, 0.56 ps/um, 0.50 ps/um, 0.51 ps/um, 0.54 ps/um
   BUFx16f, 0.60 ps/um, 0.53 ps/um, 0.53 ps/um, 0.57 ps/um
   BUFx24, 0.70 ps/um, 0.59 ps/um, 0.58 ps/um, 0.61 ps/um
   INVx11 (pairs), 0.47 ps/um, 0.47 ps/um, 0.52 ps/um, --

Trials
------

All at 4 threads, about 3 minutes each for the first part.

.. csv-table::
   :header: Trial, Change, "clk_core min / median / 95% / max (ps)", "clk_half median / max (ps)", "clk_qtr median / 95% / max (ps)", "u_port0 clk_core / clk_qtr pin (ps)", "u_port3 clk_core / clk_half / clk_qtr pin (ps)"

   S0, "the stage at 0ab2832 (root nets to the tree builder, partition chains)", 818 / 882 / 946 / 1022, 958 / 990, 971 / 992 / 1000, 202 / 659, 424 / 702 / 895
   S1, "trunks built ahead of the tree, to the gates at the middle of their loads, one hub a spine point", 173 / 675 / 879 / 916, 763 / 841, 817 / 913 / 932, 155 / 334, 363 / 531 / 543
   S2, "S1, trunks built after the tree to the gates beside their roots, outer gates ICGx8DC", 234 / 654 / 809 / 852, 760 / 839, 853 / 939 / 957, 194 / 402, 401 / 588 / 609
   S3, "S2, the builder's repair buffers off the mux nets, near and far trunks (half a step)", 203 / 614 / 782 / 843, 611 / 690, 800 / 890 / 909, 163 / 345, 372 / 537 / 554
   S3b, "S3, BUFx16f root and BUFx12f / BUFx16f below the taps", 201 / 607 / 765 / 834, 609 / 687, 792 / 886 / 905, 161 / 346, 374 / 538 / 555
   S4, "S3b, far taps more than one step from the spine", 201 / 591 / 759 / 827, 607 / 686, 791 / 885 / 904, 161 / 345, 370 / 536 / 554
   S5, "S4, two branches a spine point and a hub tree for the rest (committed)", 200 / 598 / 752 / 820, 609 / 687, 792 / 886 / 905, 161 / 346, 370 / 538 / 555
   S6a, "S5, leaf clusters of 20 within 40 um", 200 / 604 / 755 / 828, 609 / 687, 791 / 898 / 919, 161 / 346, 370 / 538 / 555
   S6b, "S5, ``-no_insertion_delay``", 200 / 634 / 763 / 814, 622 / 824, 776 / 866 / 885, 161 / 346, 371 / 537 / 555
   S7, "S5, every gate ICGx8DC and the inner gates beside their outer gate", 200 / 595 / 742 / 817, 597 / 686, 779 / 888 / 908, 161 / 346, 371 / 537 / 554
   S8a, "S5, a trunk buffer every 100 um", 199 / 607 / 750 / 819, 604 / 683, 792 / 888 / 907, 160 / 343, 373 / 543 / 553
   S8b, "S5, a trunk buffer every 150 um", 201 / 611 / 757 / 822, 618 / 697, 798 / 890 / 909, 163 / 351, 367 / 535 / 554
   S9, "S5, leaf clusters of 40 within 100 um", 200 / 597 / 747 / 842, 609 / 687, 782 / 873 / 915, 161 / 346, 370 / 538 / 555

The rebuild's top placement came at the session's end (its fifth start,
utilization 53.5%, setup at SS -29.0 / +263.4 / +108.5 ps), and the stage's
first part ran on it once with each flow:

.. csv-table::
   :header: Trial, Change, "clk_core min / median / 95% / max (ps)", "clk_half median / max (ps)", "clk_qtr median / 95% / max (ps)", "u_port0 clk_core / clk_qtr pin (ps)", "u_port3 clk_core / clk_half / clk_qtr pin (ps)"

   R0, "the stage at 0ab2832", 796 / 875 / 943 / 1000, 961 / 989, 991 / 1021 / 1072, 206 / 686, 428 / 701 / 908
   R5, "the committed structure (S5)", 190 / 599 / 756 / 799, 609 / 684, 786 / 922 / 981, 163 / 345, 374 / 537 / 553

On that placement clk_qtr's latest register
(``g_xport[3].u_egress.frame_inverted[27]_reg``, 981 ps) lies at x = 309
um, 127 um west of its row gate, behind a wire repair buffer of the tree
builder; its slice's egress registers spread into the next slice.

S6a to S9 were not kept: S6a gains nothing, S6b moves clk_half's latest
register from 687 to 824 ps, S7 gains 4 ps at the latest register, the
trunk step moves it by 3 ps at most (S8a, S8b), and larger leaf clusters
(S9) lower the 95th percentile but raise the latest registers.

With the partition's balanced share (381 ps on clk_core, 431 ps on the
divided clocks), S5 puts u_port0's registers at about 542 ps (clk_core) and
777 ps (clk_qtr), and u_port3's at about 751 ps and 986 ps.

Findings
--------

- The latest clk_core register of S5 (``g_xport[3].beat_data[310]_reg``,
  820 ps) shows where the delay now goes:

  .. code-block:: text

     pin buffer, scan mux (AO22x2, three loads), trunk head   105 ps
     three spine stages and three branch stages to the gate   341 ps
     outer gate (ICGx8DC) beside its tree's root               36 ps
     its tree, three levels, to the row gate                  168 ps
     row gate (ICGx1)                                          33 ps
     its tree, three levels                                   137 ps

  The trunk from the pin to the slice's gate covers about 620 um in 446 ps,
  within 0.05 ps/um of the buffer chain. The two gated trees below the gate
  take 374 ps for a register 114 um from the gate, and are now the largest
  part.
- The trunk cannot go below the distance: the north-east corner of
  ``g_xport[3]`` lies about 820 um from the west pin, 410 ps of repeated M5
  at SS, so a tree that meets 600 ps there leaves about 85 ps for the cells
  ahead of the trunk and both gated trees together.
- The divided muxes' outputs come at 242 ps (clk_half) and 257 ps
  (clk_qtr) with the upsized cells, against 295 and 305 ps in CT2, still
  170 to 185 ps after clk_core's mux: trunk head 33 ps, counter
  clock-to-output 68 ps, inverter 15 ps, clock buffer 22 ps, mux 44 ps.
  clk_qtr's latest register (905 ps) has clk_core's path shape behind that
  start.
- The partitions cannot meet the specification's limits from this floorplan
  with their present share: u_port3's pins lie 500 um from the west pin,
  reached at 370 ps (clk_core) and 555 ps (clk_qtr), and the partition adds
  381 and 431 ps. Every partition register would need the top at no more
  than 220 ps (clk_core) and 280 ps (divided), which only u_port0's clk_core
  pin meets.
- Hubs matter: in S1 one hub carried 52 branches and took 78 ps, which the
  latest register paid; the tree builder's wire repair on the mux nets
  (S2) left 48 buffers there that slowed the mux by 29 ps.

Whole stage
-----------

``make cts-corner_turn THREADS_corner_turn=4`` in a build folder of its own,
with the placement and the partition's views held as they were
(``make -o``), on the committed S5 structure (cb0fa53). The tree, the
balance and the setup repair took 32 minutes. The balance aimed at the 95th
percentile of each clock (clk_core 751.9 ps, clk_half 685.0 ps, clk_qtr
886.3 ps), so the targets were 836.3 ps on clk_core and 886.3 ps on the
divided clocks, against 979.9 and 1,029.9 ps in C09. The partitions'
clk_core chains took 42 delay buffers; u_port2's and u_port3's divided pins
stayed late (their registers at about 913 to 982 ps). The balance put in
3,140 buffers: the outer gates' phase still put in 54 in its tenth round,
one a gate a round, since the near taps now lie 300 to 500 ps before the
target, and the leaf phase ended at 140 a round.

Before any repair and after the setup repair, both corners in one session
(``cts_before.txt``, ``cts_summary.txt``):

.. code-block:: text

   setup slow clk_core  endpoints  30026  worst   -416.2 ps  total    -4651.7 ps
   setup slow clk_half  endpoints   1044  worst     25.3 ps  total        0.0 ps
   setup slow clk_qtr   endpoints  13737  worst   -124.2 ps  total   -12838.7 ps
   hold  fast clk_core  endpoints  30026  worst   -186.3 ps  total  -207683.8 ps
   hold  fast clk_half  endpoints   1044  worst   -188.3 ps  total   -18686.8 ps
   hold  fast clk_qtr   endpoints  13737  worst   -207.4 ps  total  -665575.1 ps

   setup slow clk_core  endpoints  30026  worst    -60.1 ps  total      -60.1 ps
   setup slow clk_half  endpoints   1044  worst     25.3 ps  total        0.0 ps
   setup slow clk_qtr   endpoints  13737  worst     10.2 ps  total        0.0 ps

Against C09 (setup -174.5 / +16.4 /
+18.9 ps after repair, hold at FF -510.8 / -226.3 / -293.1 ps before it),
the worst setup and hold misses are smaller, but clk_core's hold TNS is
larger (-207.7 against -127.5 ns): the balance left the near taps early.

The func hold pass with the fast corner alone (``cts_hold_before.txt``,
``cts_hold_summary.txt``) found 10,690 endpoints and stopped short of its
margin (RSZ-0064); the instances went from 68,290 to 82,046, though the
tool's RSZ-0032 line reads 6 hold buffers. The shift pass found 3,575
endpoints and met hold on clk_scan (RSZ-0032: 9,579 hold buffers; 98,534
instances, 54.6%). The stage took 47 minutes at 4 threads, 2.7 GB at most.

.. code-block:: text

                         before the func pass     after it
   hold  fast clk_core   -186.3 / -207,748 ps     -172.8 / -80,385 ps
   hold  fast clk_half   -188.3 /  -15,221 ps     -175.1 /  -4,438 ps
   hold  fast clk_qtr    -101.4 / -218,303 ps      -76.2 / -123,789 ps
   setup fast clk_core   +234.9 ps                +234.9 ps

                         before the shift pass    after it
   hold  fast clk_scan   -175.1 / -164,186 ps      +1.9 / 0 ps

C09's func pass ended at -493.2 / -84.3 / -115.8 ps (TNS -87.2 / -4.2 /
-208.3 ns) and its shift pass at -470.5 ps on clk_scan. The worst func hold
endpoints now are the link receivers' words into the crossbar
(``g_link[0].u_link_rx.word_data[34]_reg`` to
``u_crossbar.stage_inverted[75]_reg``): the launch sits on a near tap with
ten leaf balance buffers, the capture behind the crossbar gate with ten
more, and the balance left them apart.

Register clock latency at SS on the finished stage (``cts.odb``, placement
parasitics, M5 clock wires, our own reading with the slow corner alone, the
divider's counter included): clk_core 108 / 849 / 910 / 942 ps, clk_half 591
/ 897 / 947 / 949 ps, clk_qtr 597 / 898 / 923 / 934 ps (min / median / 95% /
max). The partition pins came at 450 to 476 ps (clk_core), 453 to 533 ps
(clk_half) and 444 to 549 ps (clk_qtr), which puts the partitions' registers
at about 831 to 857 ps, 884 to 964 ps and 875 to 980 ps with their balanced
share. Every figure is over the specification's 600 and 710 ps; the medians
lie about 130 ps below C09's targets (979.9 and 1,029.9 ps).

What the tree needs next
------------------------

- The partitions' share: at 381 ps (clk_core) and 431 ps (divided) behind
  their pins, no top tree on this floorplan brings u_port1 to u_port3 within
  600 and 710 ps.
- Shallower gated trees in the X-port slices: the outer gate's tree and
  the row gate's tree take 374 ps for a register 114 um from the gate.
- A balance that closes gaps of 300 to 500 ps at the near taps, which one
  buffer a gate a round does not; those gaps are now the hold misses.

The whole stage on the placed top (C12)
---------------------------------------

The same stage ran once more on T07's placement (``072457e``, rows below the
partitions and port buffers), merged with the trunk structure (``f9b55b6``),
8 threads, in a build folder of its own with the placement and the
partition's clock-tree abstract held (``make -o``). It took 38 minutes.

.. code-block:: text

   setup slow clk_core  endpoints  30026  worst    -40.6 ps  total      -66.1 ps
   setup slow clk_half  endpoints   1044  worst     16.1 ps  total        0.0 ps
   setup slow clk_qtr   endpoints  13737  worst     13.0 ps  total        0.0 ps
   hold  fast clk_core  endpoints  30026  worst   -225.9 ps  total  -113770.8 ps   (after the func pass)
   hold  fast clk_half  endpoints   1044  worst    -59.7 ps  total    -3771.3 ps
   hold  fast clk_qtr   endpoints  13737  worst    -77.2 ps  total  -149262.1 ps
   hold  fast clk_scan  endpoints  63498  worst    -75.7 ps  total   -13529.6 ps   (after the shift pass)
   utilization 54.7% of 291366.7 um2 core, 101,624 instances

Register clock latency at SS on ``cts.odb`` (the same reading as above):

======================  ===================================  ======================
Clock                   Top registers, min / median / 95% /  Partition pins (ps)
                        max (ps)
======================  ===================================  ======================
clk_core                110 / 886 / 935 / 958                498 to 504
clk_half                591 / 925 / 947 / 948                492 to 534
clk_qtr                 596 / 939 / 964 / 1,015              500 to 552
======================  ===================================  ======================

With the partitions' balanced share the partition registers come at about
880 to 985 ps. On this placement the func hold pass left -225.9 ps on
clk_core and the shift pass did not meet its margin (-75.7 ps), where the
placement of our own met it; the port buffers and their hold buffers below
the partitions now count among the endpoints. Every clock is over its limit,
as on the placement of our own.

A global route of C12's database alone (R05a: the routing stage's layers and
adjustments, ``pin_access`` and ``global_route``, 6 threads, 4 minutes of
routing) found no overflow, where R03a's first attempt had 1.77 million with
the ports unbuffered and their hold buffers above the partitions:

.. code-block:: text

   M2 15.6%, M3 14.9%, M4 11.1%, M5 8.9%, M6 13.3%, M7 1.0%, overflow 0
   setup slow clk_core  endpoints  30026  worst   -340.4 ps  total   -41397.2 ps
   setup slow clk_half  endpoints   1044  worst    -92.8 ps  total      -92.8 ps
   setup slow clk_qtr   endpoints  13737  worst    -59.6 ps  total    -3312.5 ps

The hold figures of that session mix both corners and are left out. A
second run of the same steps read the worst setup path at SS: a link
receiver's reset register (``g_link[0].u_link_rx.g_group[0].u_queue.rst_n_reg``)
to the enable of the crossbar's clock gate (``u_crossbar_gate/ENA``,
ICGx8DC, 93.7 ps of setup).

.. code-block:: text

   launch clock: trunk, tap, two tree levels, ten balance buffers    456.6
   data: eleven hold buffers (hold40032 to hold40045) and four
         placement buffers, then the enable's logic and net          1772.6 arrival
   capture clock: trunk, two spine and two branch buffers, ten
                  balance buffers                                    1536.5 at the gate
   slack                                                             -340.4

The capture clock comes 103 ps after the launch clock at SS, the two ends
hanging behind different taps, and the func hold pass at FF put a chain of
eleven hold buffers (about 500 ps at SS) on the path. The skew between
taps, which the hold pass pays for in the data path, also costs setup once
the wires are routed, so the balance has to close the taps' gaps before any
hold repair.

Not run
-------

- Routing, extraction, ``make clock-tree`` and sign-off on the new tree.
- Trunks on M6 or with a wider rule, which the placement estimate cannot
  show (M6 took 0.42 ps/um in the buffer chain).
- The partition's stage on the changed ``flow/cts.tcl`` in full. Its first
  part on the placed partition gave the same ``cts_latency_tree.txt`` and
  register latencies (clk_core 356 / 381 / 423 / 496 ps) as at 0ab2832.
