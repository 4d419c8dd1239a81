Integration notes
=================

``corner_turn`` is the corner-turn switch of the correlator. It takes four
F-engine ingress ports and drives four X-engine egress ports, each carrying one
512-bit beat per 256 MHz cycle, and it is configured over AXI4-Lite. It is
built in ASAP7 and signed off at 1.024 GHz (SS, 0.63 V, 100 C). It contains
four copies of the hardened partition ``ingress_port`` (``u_port0`` to
``u_port3``) and 32 ``fakeram_256x128`` SRAMs, four in each partition and 16 in
the top. ``STREAMS`` is 32, so B = 2 and F = 4.

These notes list what the chip must provide and what it gets back. The port
behaviour and the register map are in *Tondern-CT interface*, and the reasons
behind them in *Tondern-CT specification*.

Status
------

Both levels have been carried to GDS and hand-off views once, and neither is
signed off. The README gives what is closed and what is open, and the run
records give the measured figures. A figure marked (est.) below is a target
or a planning estimate.

Outline and pins
----------------

The outlines follow from 53% starting utilization of the frozen RTL (see the
specification's sizes and outlines). The top's die is 543.9 x 544.3 um, with
the partitions in a row along its south edge, port 0 at the west, 8.64 um
above the core's edge so that rows below them hold the ingress ports'
buffers. A partition's die is 124.0 x 244.1 um. The top routes M1 to M7 and
the partitions M1 to M6.

===============================  ===============  ========  ==========  ============================================
Interface                        Ports            Pins      Clock       Edge
===============================  ===============  ========  ==========  ============================================
Ingress                          ``ing0_`` to     4 x 573   clk_qtr     south, port p below partition ``u_port<p>``
                                 ``ing3_``
Egress                           ``egr0_`` to     4 x 691   clk_qtr     north, in X-engine port order
                                 ``egr3_``
Register access                  ``axi_``         114       clk_half    west
Clock, phase mark and resets     see below        7         none        west, just above the partition row
Scan                             ``scan_``        146       clk_scan    west
===============================  ===============  ========  ==========  ============================================

The top has 5,323 signal pins in all. Egress port g sits above X-port slice g,
whose four SRAMs feed it.

Clocks
------

==============  ===========  ============  ===============================================
Port            Frequency    Period        Source
==============  ===========  ============  ===============================================
``clk_core``    1.024 GHz    976.5625 ps   chip PLL, the digitizer rate of 4.096 GS/s / 4
``clk_scan``    100 MHz      10 ns         scan clock, used only when ``scan_mode`` is 1
==============  ===========  ============  ===============================================

The block makes ``clk_half`` (512 MHz) and ``clk_qtr`` (256 MHz) from
``clk_core`` with one 2-bit counter, and every rising edge of either falls on a
``clk_core`` rising edge. Neither is a port of the top. The F-engines and
X-engines on the 256 MHz ports and the AXI4-Lite master on 512 MHz must divide
the same PLL output, in the phase that ``div_sync`` sets (below).

Sign-off allows 30, 60 and 120 ps of setup uncertainty on ``clk_core``,
``clk_half`` and ``clk_qtr``, and 10 ps of hold uncertainty. PLL jitter and
chip-level skew beyond that are not covered. Insertion delay is counted from
the ``clk_core`` pin: at most 600 ps to ``clk_core`` flops and 710 ps to
divided-clock flops, with 300 ps of the ``clk_core`` budget in the top and
250 ps in a partition. These are targets; the trees built so far miss them,
and the routed tree of run F02 measured 957 ps on ``clk_core``.

Divider phase
-------------

``div_sync`` is a synchronous input on ``clk_core``. When it is sampled high
on core edge k, core edge k+1 is a rising edge of both ``clk_qtr`` and
``clk_half`` in the block. The chip drives it so that the block samples it
high on the core edge before a ``clk_qtr`` rising edge of the neighbouring
chips. The divider has no
reset, which sets these rules:

- It must be pulsed after power-up and before ``rst_n`` is released, because
  the count starts unknown.
- It must be pulsed again after each scan session, because the divider phase
  is not kept through shift.
- It may also be pulsed every 4n core cycles. A pulse at the right phase
  changes nothing, so the divided clocks never stop or glitch.

A pulse at any other phase shortens one divided clock period, and may only be
given while traffic is stopped.

Resets
------

``rst_n`` is a synchronous active-low input on ``clk_core``. It resets every
domain but not the divider. It passes two ``clk_core`` registers and then one
register in each domain. The partitions delay their ``clk_core`` and
``clk_half`` resets by 12 core cycles, and the top holds its own logic of those
domains in reset until the partitions leave theirs (*Tondern-CT interface*,
Clocks and resets). The depth is fixed, so the chip can match it in the
neighbouring chips:

=====================================  ==================================================
``rst_n`` sampled on core edge k       Effect
=====================================  ==================================================
low                                    the top's ``clk_core`` reset falls at edge k+2,
                                       the partitions' at edge k+14
high                                   both rise at edge k+14, and the ``clk_core``
                                       logic runs from edge k+15
=====================================  ==================================================

No port accepts a transfer while the logic behind it is in reset.
``egr<g>_valid`` is low while the ``clk_qtr`` domain is in reset, and
``ing<p>_ready`` and the AXI4-Lite readies (``axi_awready``, ``axi_wready``,
``axi_arready``) are low until the edges below. With the ports idle, they rise
on the core edge given here, counted from edge k, the one that samples
``rst_n`` high. For a domain reset, k is the first core edge after the pin
rises. The columns are the core cycles from the last ``clk_qtr`` rising edge
to edge k.

==============  =====================  ====  ====  ====  ====
Reset           Output                 0     1     2     3
==============  =====================  ====  ====  ====  ====
``rst_n``       ``ing<p>_ready``       k+24  k+27  k+26  k+25
``rst_n``       AXI4-Lite readies      k+14  k+15  k+14  k+15
``rst_core_n``  ``ing<p>_ready``       k+24  k+27  k+26  k+25
``rst_half_n``  ``ing<p>_ready``       k+28  k+27  k+26  k+29
``rst_half_n``  AXI4-Lite readies      k+16  k+17  k+16  k+17
``rst_qtr_n``   ``ing<p>_ready``       k+16  k+19  k+18  k+17
==============  =====================  ====  ====  ====  ====

``rst_core_n`` and ``rst_qtr_n`` leave the AXI4-Lite readies high. A domain
reset that rises close to an edge of its own clock may be taken one cycle of
that clock later.

``rst_core_n``, ``rst_half_n`` and ``rst_qtr_n`` are asynchronous active-low
resets of one domain each, for use by software or system control. Each is
synchronized by two registers of its own clock and then resets its domain in
the top and in all four partitions, while the other domains keep running. The
interface document gives what each does to traffic in flight. The block
returns to full rate by itself, but registers that ``rst_half_n`` clears
(``DELAY`` and the start time) must be written again. A write offered during
the reset is taken once the register target leaves reset and is kept. The
minimum low times of all four resets are given in *Tondern-CT interface*
(Clocks and resets). Tie the three high if they are not used.

Scan
----

The top has ``scan_mode``, ``scan_enable``, ``scan_in[119:0]`` and
``scan_out[119:0]``, 120 chains in all:

===================  ==============================
Bits                 Chains of
===================  ==============================
0 to 23              the top's own logic
24+24p to 47+24p     partition ``u_port<p>``
===================  ==============================

With ``scan_mode`` at 1 all three clock trees run from ``clk_scan``, the
divider is bypassed and every clock gate is open. Both scan controls must be
0 in functional operation. After a scan session, pulse ``div_sync`` and then
``rst_n``. The chains are stitched by the flow after placement, by clock
branch within each clock tree, and hold at most 1,000 flops each (831 in the
partition, run P09).

AXI4-Lite
---------

The register target runs on ``clk_half``, with a 16-bit byte address and
32-bit data. ``AWPROT`` and ``ARPROT`` are not ports. The target handles one
write and one read at a time, and answers SLVERR on an unmapped address. The
master must run on a 512 MHz clock whose rising edges include every
``clk_qtr`` rising edge of the block, in the phase that ``div_sync`` sets.

Data ports
----------

Each F-engine sends rounds, one burst of every stream in stream order 0 to 31,
B = 2 beats a burst, and a frame starts at a timestamp that is a multiple of
F = 4. A beat is taken when ``ing<p>_valid`` and ``ing<p>_ready`` are both
high. The F-engines need not start together. An F-engine that is ahead is held
back with ``ing<p>_ready`` low until the last one sends the same frame. An
X-engine may stall its port with ``egr<g>_ready``. A long stall fills
the buffers and in the end holds back the ingress ports too. The block never
reads the samples. Flag bit 3 is the block's missing-data flag on egress, and
an F-engine that sets it marks its burst as unusable.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers,
not from the clock pin. An input delay is the part of the period used outside
the block, from the clock edge to stable data at the pin, and an output delay
is the part that the receiver needs. Minimum input and output delays are 0 ns
throughout. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
drives 10 fF.

==============================================  ==========  ============  ============
Ports                                           Clock       Input delay   Output delay
==============================================  ==========  ============  ============
``ing<p>_*``                                    clk_qtr     1.76 ns       1.95 ns
``egr<g>_*``                                    clk_qtr     1.76 ns       1.95 ns
``axi_*``                                       clk_half    1.07 ns       1.07 ns
``rst_n``, ``div_sync``                         clk_core    0.39 ns
``rst_core_n``, ``rst_half_n``, ``rst_qtr_n``   none
every port, in ``shift``                        clk_scan    2.0 ns        2.0 ns
==============================================  ==========  ============  ============

The output delay of an ingress port applies to ``ing<p>_ready`` and the input
delay of an egress port to ``egr<g>_ready``. The three domain resets are
asynchronous and have no budget.

The partition is integrated only inside ``corner_turn``. Its port budgets are
set by the project for the partition's sign-off, and they matter to the chip
team only if the partition views are used elsewhere.

==============================================  ==========  ============  ============
Partition ports                                 Clock       Input delay   Output delay
==============================================  ==========  ============  ============
``ing_*``                                       clk_qtr     1.76 ns       1.95 ns
``lnk_*``                                       clk_core    0.60 ns       0.60 ns
``cfg_*``                                       clk_half    1.10 ns       1.10 ns
``rst_core_n``                                  clk_core    0.60 ns
``rst_half_n``                                  clk_half    1.10 ns
``rst_qtr_n``                                   clk_qtr     1.10 ns
every port, in ``shift``                        clk_scan    2.0 ns        2.0 ns
==============================================  ==========  ============  ============

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V for the SS sign-off
corner (0.70 V at TT, 0.77 V at FF). The partition has straps on M5 and M6,
and its supply pins are its M6 straps. The top adds M7, M8 and M9 straps,
which land on the partitions' M6 pins, and it is fed from a bump array on M9.
It needs a bump over each X-port SRAM group along the north edge, because each
slice draws 28 mW of SRAM power on about 7,600 um2.

The static IR limit is 3% of the supply on each rail (18.9 mV at 0.63 V),
counted from the bumps. It is shared as 0.5% in a partition and 2.5% at the
top. Drop in the package and the chip grid above the bumps is the chip's. For
the IR analysis each SRAM is taken at 4 mW in a partition and 7 mW at the top,
176 mW for all 32. Standard-cell power has not been measured. The idle target
is standard-cell power with the ports idle and the clocks running at most 15%
of the workload's. Clock gates near the root of each unit are placed to meet
it.

Both grids are built (``flow/pdn_partition.tcl``, ``flow/pdn_top.tcl``): the
top's M9 straps are 1.6 um wide at a 21.6 um pitch, and its supply pins are
on M9. The bump count, pitch and positions are not set yet, and the
partition's IR drop (0.26%, run SG1) was taken with ideal supplies at its M6
pins, not from bumps.

Hand-off views
--------------

``make views-<level>`` builds these from a level's finished database into
``build/<level>/views/``. The partition's were built in run F01, from its
routed database without ECO repairs; the top's had not been built when this
was written, since its routing (R03) was still running.

======================================  =================  ===============  ==================
View                                    ``ingress_port``   ``corner_turn``  State
======================================  =================  ===============  ==================
GDS                                     yes                yes              partition built
LEF abstract                            yes                yes              partition built
Liberty, SS (0.63 V, 100 C)             yes                yes              partition built
Liberty, TT (0.70 V, 25 C)              yes                yes              partition built
Liberty, FF (0.77 V, 0 C)               yes                yes              partition built
Gate-level netlist, with scan           yes                yes              partition built
SPEF                                    yes                yes              partition built
SDC, ``func`` and ``shift``             yes                yes              partition built
======================================  =================  ===============  ==================

The kit's SRAM has a typical view only. Its timing in every Liberty corner is
that view with a 10% derate, so SRAM arcs are estimates. Each Liberty view is
written in a session with one corner, from a copy of the level's SDC without
``set_driving_cell``, so that the driving cell is not counted into every
arc. ASAP7 has one
set of extraction rules, so there is one SPEF for each level. The top's views
include the partitions, and the partition views are handed over as well.
