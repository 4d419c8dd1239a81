SG3: the top's first whole sign-off run
=======================================

``signoff run signoff/corner_turn.toml -j 6 --record`` on ``92ffd2c``, on
F02's finished top and the finished partition's views and GDS (SG2's
partition). A first start at 8 jobs, beside the flat timing, the top's scan
shift and a partition ECO trial, lost its RTL comparison to the kernel's
out-of-memory killer and failed ``structure`` on six AXI bits. It was
stopped, the six bits were listed under ``[[allow]]`` with their reasons (the
registers are word-addressed, and the slave answers only OKAY or SLVERR),
and the run was started again.

Results
-------

The deck's 605 windows (a fifth of the die's, as ``signoff`` draws them)
took about 3.4 hours at 5 at a time. The checks that had ended by then:

.. code-block:: text

   PASS  lock, design, bench (16 of 16), coverage, size, structure, equiv,
         gatesim (24 of 24), placement, mutants (top draw), grid, parasitics,
         corners
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
   ERROR rtl          yosys killed for memory (31 GB resident) while reading the
                      written netlist
   FAIL  electrical   slew/SS: 186 pins over, worst clone_2_u_clock_divider.u_qtr_mux/B2
                      1.91 ns (at most 0.32), u_axi_gate/SE 1.543 ns;
                      port_buffers: 4,816 ports meet logic with no buffer
   FAIL  slack        setup/func/SS -50.1 ps, scan_in[1] to u_clock_divider.count[1]_reg/SI
                      output_setup/func/SS -119.1 ps, u_port3/scan_out[3] to scan_out[99]
                      hold/func -653.0 / -530.6 / -461.3 ps at SS / TT / FF
                      (u_clock_divider.count[0]_reg/QN to sync_sampled_reg/SI;
                      6,355 / 8,155 / 9,594 of 41,890 endpoints)
                      hold/shift the same worst path, 2,240 / 4,608 / 7,853 endpoints
                      output_hold/shift -44.4 ps, u_port0/scan_out[20] to scan_out[44]

Later in the run:

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 15943 s
   FAIL  drc          3 of 11 items passed, 18427 s
           fail rule/M4.AUX.3: 30 of 'M4 may not bend' ...
           fail rule/M4.S.1: 34, rule/M4.S.2: 42, rule/M5.S.2: 2, rule/V3.S.1: 1,
                rule/V3.S.2: 8, rule/V4.S.1-2-3: 36, rule/V5.S.1-2-3: 4
           note: the deck ran on 605 of the die's 3025 windows; --seed draws others
           note: 305023 markers lie in 16 rules that stock blocks break too, and are not judged

The DRC markers are spacing and via-spacing errors on M4 to M6, of the kinds
that R03's stopped detailed route leaves. They were not matched one by one
against its violation report.

The RTL comparison was run again alone (``--only rtl``, 1 job, ``--out
build/signoff/corner_turn-rtl``) while the whole run went on, after a 32 GB
swap file was added to the machine. Yosys again held about 30 GB while it
read the written netlist, and the check then ran in 48 minutes:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2881 s
           fail registers: 36 of 18460 registers' next states differ from the RTL:
                u_registers.read_kind[1], u_registers.read_kind[2], read_data[0], ...
           note: 1 registers of the RTL have no partner: u_registers.read_kind[0]
           note: 4 registers of the final netlist have no partner:
                u_registers.read_kind[3]_reg ... read_kind[6]_reg

The top's synthesis log shows ``Found FSM state register
corner_turn.u_registers.read_kind`` and its recoding, the cause that Q01
proved at the partition. The flow synthesizes with ``-nofsm`` since
``8929107``, and the built top predates it.

Reading
-------

- Slack and the clock-tree misses are the tree's (C09, CT2, F02). The worst
  hold path is the divider's own: its counter hangs on the root net beside
  the clock pin while ``sync_sampled_reg``, which the counter's output feeds
  in scan, is clocked about 650 ps later on the tree.
- The scan-port misses come from the scan_in and scan_out budgets of 0 to
  0.15 ns in func that the partitions' chains keep through the top.
- The slew misses are on nets that no repair reaches at the top: the scan
  clock's inputs of the tree builder's mux clones, and the clock gates' test
  enables on scan_mode (the repair after global routing now releases the
  scan controls, ``8929107``).
- The port-buffer miss counts every top port whose net meets a cell or a
  partition pin directly. The top has no rows between the die's edge and the
  partitions, so its ports face the partitions' pins across the 2 um margin
  and cannot be buffered (R03a). The next floorplan needs those rows.

Not reported when the session ended: lvs, ir, power, routing, macros,
clocks, sdc, constrained, exceptions, levels, goals, faults and record. The
run was then in its timing audit of func at SS, whose shift twin had taken
almost three hours (11:05 to 13:54 by its files). The run has no verdict,
and its ``--record`` row was not written. A whole run of the top takes
more than six hours on this machine; the next one should start as soon as
the top's databases are built.
