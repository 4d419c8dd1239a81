X02: own checks on the rebuilt levels
=====================================

The own checks ran on the rebuilt databases: utilization and Vt mix on the
placed levels (P09, T07), the rest on the finished partition (F04) and top
(F05), with the partition's stages held by ``make -o`` as in C13. Commands:
``make utilization vt-mix``, ``make flat-timing clock-tree NUM_THREADS=4``,
``make scan-shift-corner_turn SCAN_STAGE=final`` and ``make idle-power-*``
with ``POWER_DB_<level>`` and ``POWER_SPEF_<level>`` set to the finished
databases. A first ``make flat-timing`` stopped at once, when a second make
in the same build folder renamed the same hash file; it was run again alone.

.. code-block:: text

   utilization: FAIL 53.92% of the core, cells and macros, outside 52.5% to 53.5%   (ingress_port)
   utilization: PASS 53.48% of the core, cells and macros, within 52.5% to 53.5%    (corner_turn)
   vt-mix: PASS SLVT on 2.30% of instances, limit 35.0%                            (ingress_port)
   vt-mix: PASS SLVT on 1.59% of instances, limit 35.0%                            (corner_turn)
   idle-power: PASS idle standard-cell power 4.29% of the workload's, limit 15.0%  (ingress_port)
   idle-power: idle: standard cells 17.899 mW (sequential 1.725, combinational 0.223, clock 15.950)
   idle-power: FAIL idle standard-cell power 19.74% of the workload's, limit 15.0% (flat)
   120 of 120 chains shift the pattern through
   scan_shift: PASS

Clock tree, flat on both routed levels, func, SS:

.. code-block:: text

   insertion clk_core          924.4 ps  limit 600.0 ps  latest u_port3/rst_core_pipe[0]_reg/CLK
   insertion clk_half          969.0 ps  limit 710.0 ps  latest u_port3/rst_half_pipe[0]_reg/CLK
   insertion clk_qtr           946.5 ps  limit 710.0 ps
   skew clk_core               495.9 ps  limit 100.0 ps
   skew clk_half               409.1 ps  limit 100.0 ps
   skew clk_qtr                356.3 ps  limit 100.0 ps
   skew clk_core to clk_half   257.3 ps  limit 100.0 ps
   skew clk_qtr  to clk_core   181.2 ps  limit 100.0 ps
   drivers without parasitics or with part of them 44 (limit 10)

Flat timing, worst slack a clock:

.. code-block:: text

   func  slow  setup clk_core  worst    -83.9 ps  at g_xport[3].u_core_gate/ENA
   func  slow  hold  clk_qtr   worst   -183.6 ps  at g_xport[3].u_egress.data_inverted[399]_reg/D
   func  fast  hold  clk_core  worst   -112.4 ps  at g_xport[2].flag_table[655]_reg/SI
   shift slow  hold  clk_scan  worst   -195.3 ps  at u_port2/u_link_tx.g_group[3].g_slot[0].words_q[84]_reg/D
   shift fast  hold  clk_scan  worst   -144.0 ps

================================  =====================  =====================
                                  F02 (earlier flow)     X02 (F04, F05)
================================  =====================  =====================
Insertion at SS (ps)              957 / 1,055 / 1,205    924 / 969 / 947
Skew within a clock (ps)          770 / 138 / 435        496 / 409 / 356
Skew across clocks (ps)           148 to 410             181 to 257
Worst hold, flat (ps)             -653.0 SS, -461.3 FF   -195.3 SS, -144.0 FF
Idle power, flat                  11.63%                 19.74%
Chains shifting                   120 of 120             120 of 120
================================  =====================  =====================

The worst clk_core skew runs from a link receiver's reset register to
``u_port3/rst_core_pipe[0]_reg``, the partition's latest register (the same
register misses the partition's own port-skew check in SG6). The idle power
rose because the top's clock network draws 15.95 mW with the ports idle; it
was not broken down further. The partition's utilization at placement
misses since its 971 port buffers came after the core was sized.

Not run: ``make signoff`` end to end, and the four-state and clock-phase
simulations (RTL only, unchanged since the freeze; CI runs them).
