SG5 and SG6: the rebuilt partition's sign-off runs
==================================================

``signoff run signoff/ingress_port.toml -j 8 --record`` on the finished
partition of F04 (routed clean, no ECO repairs), in both modes at SS, TT and
FF. SG5 ran on ``f5d599f``'s pending list and took 26 minutes:

.. code-block:: text

   SIGNOFF FAIL ingress_port (not signed off): 23 passed; failed: rtl,
   electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

Both failures were pending rows with nothing left under them:

.. code-block:: text

   fail pending/registers: nothing fails under the pending row ingress_port:rtl:registers: remove the row
   fail pending/port_buffers: nothing fails under the pending row ingress_port:electrical:port_buffers: remove the row

The RTL comparison now passes on the netlist synthesized with ``-nofsm``
(Q01; 141 of 59,175 compare points rest on 20,000 random cycles), and every
port has its buffer (P08's ``buffer_ports``). SG1's 40 slew misses on the
scan_mode tree are gone too. ``20c8de6`` removes the two rows and gives the
other rows SG5's figures.

SG5's open items:

.. code-block:: text

   hold/func/FF: -0.011177 ns, block_words[3624]_reg/QN to u_link_tx.g_group[3].g_slot[1].words_q[552]_reg/D; 628 of 39425 endpoints miss
   hold/shift/FF: -0.011622 ns, rst_qtr_n to rst_qtr_q_reg/D; 742 of 39425 endpoints miss
   hold/func/SS: -0.010212 ns, scan_in[3] to u_link_tx.g_group[0].g_slot[0].words_q[451]_reg/SI; 1 of 39425 endpoints miss
   port_skew/func/SS/clk_core: 0.065307 ns (at most 0.048828), rst_core_pipe[0]_reg/CLK at 0.4134, mean 0.3481
   slew/func/TT: 75.57 ps (at most 60), u_link_tx.g_group[1].g_slot[0].time_q[44]_reg/CLK; 67 of 19264 pins over
   slew/func/SS: 6 pins over; worst u_stream_align.write_position[0]_reg/SI 0.3377 ns (at most 0.32)

======================  ======================  ======================
                        SG2 (F01, old flow)     SG5 (F04)
======================  ======================  ======================
Setup, worst            +39.3 ps                +7.3 ps
Hold, worst             -19.0 ps (FF, shift)    -11.6 ps (FF, shift)
Hold endpoints at FF    1,367 / 1,763           628 / 742
Slew misses at SS       40 pins, 455 ps         6 pins, 337.7 ps
Port buffers            39 ports without        pass
RTL comparison          660 registers differ    pass
Static IR drop          0.26%                   0.26% VDD, 0.31% VSS
Power on the workload   32.1 mW                 32.0 mW
Cell area               12,028 um2              10,732 um2
======================  ======================  ======================

DRC passed on its sampled windows, LVS traced the metal to the cells' pins
(the kit has no LVS deck), and the partition's own mutant draw, coverage,
equivalence, crossings, gate-level simulation (24 of 24) and the bench
passed. The own scan shift simulation on ``final.odb`` (the commands of
``make scan-shift-ingress_port SCAN_STAGE=final``, run by hand beside the
make run) moved the pattern through 24 of 24 chains, and a chain broken on
purpose (chain 5) failed.

SG6
---

The same run on ``20c8de6``, with the two rows removed and the others
carrying SG5's figures, took 21 minutes:

.. code-block:: text

   SIGNOFF OPEN ingress_port (not signed off): 24 passed; open: slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults, record

Every failing item stands under its pending row with the figures of SG5,
which SG6 repeated exactly, and the recorded figures in
``runs/signoff.csv`` did not change. The RTL comparison passed 7 of 7.

Not run: the ECO's hold and slew repairs, and the clock-tree changes that the
clock slew and port skew call for.
