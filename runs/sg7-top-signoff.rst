SG7: the rebuilt top's whole sign-off run
=========================================

``signoff run signoff/corner_turn.toml -j 8 --record`` on ``8415729``, on
F05's finished top and F04's partition views and GDS, started at 01:51 UTC.
Beside it ran the own checks of the routed levels (``make flat-timing``,
``make clock-tree``, the top's scan shift and idle power).

Results
-------

.. code-block:: text

   PASS  lock, design, size, bench (16 of 16), structure, crossings, equiv,
         coverage, placement, gatesim (24 of 24), grid, parasitics, power,
         corners, mutants (top draw, 3 survivors)
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
   FAIL  electrical   7 of 14 items passed, 670 s
           fail pending/port_buffers: nothing fails under the pending row
                corner_turn:electrical:port_buffers: remove the row
           fail slew/func/SS: 21 pins over; worst place23830/A 0.4074 ns,
                place22990/Y 0.3846 ns (at most 0.32); TT 2 pins, FF 1 pin;
                shift the same
   OPEN  slack        26 of 36 items passed, 674 s
           setup/func/SS -83.9 ps, g_xport[3].u_writer.word_valid_reg to
                g_xport[3].u_core_gate/ENA, 21 of 41,887 endpoints
           output_setup/func/SS -24.2 ps, u_port3/scan_out[8] to scan_out[104]
           hold/func -183.7 / -142.2 / -115.9 ps at SS / TT / FF,
                g_xport[3].beat_data[399]_reg to
                g_xport[3].u_egress.data_inverted[399]_reg/D
                (4,411 / 4,429 / 5,380 of 41,884 endpoints)
           hold/shift -97.3 / -91.5 / -112.4 ps at SS / TT / FF
                (240 / 623 / 1,680 endpoints)
           output_hold/shift -11.7 ps at TT (55 endpoints), -27.5 ps at FF
                (867 of 2,923), egress data registers to egr*_data
   FAIL  lvs          6 of 7 items passed, 1568 s
           fail shorts: 138 shorts: egr1_data[333] to net32692, VDD to VSS to
                _00007_ to _00029_, ... and 133 more
   FAIL  rtl          7 of 8 items passed, 1686 s
           fail pending/registers: nothing fails under the pending row
                corner_turn:rtl:registers: remove the row
   OPEN  drc          3 of 13 items passed, 3887 s
           M4.AUX.3 94, M4.S.1 70, M4.S.2 70, M5.S.2 4, M6.S.1 2, V3.S.1 1,
           V3.S.2 4, V4.S.1-2-3 38, V5.S.1-2-3 4, V6.S.1-2-3 1
           note: the deck ran on 605 of the die's 3025 windows

The run was stopped at 02:59, 68 minutes in. Its last process was the
timing audit of shift at SS, 43 minutes in, with func at SS still to
come; SG3's audits took about three hours each, so the run could not end
inside the session; ir, macros, routing, clocks, sdc, constrained,
exceptions, levels, goals, faults and record had not reported. A second run took the checks that do not read the audits as
far as it could (SG7b, ``--only ir,macros,routing,clocks,levels -j 6``,
``--out build/signoff/corner_turn-rest``):

.. code-block:: text

   PASS  macros       11 of 11 items passed, 618 s
   PASS  ir           2 of 2 items passed, 1300 s
           note: static, with ideal supplies: VDD over its 25 pin shapes on M9;
                 VSS over its 25 pin shapes on M9
   VDD: Worstcase IR drop 9.41e-03 V, Percentage drop 1.34 %
   VSS: Worstcase IR drop 9.13e-03 V, Percentage drop 1.30 %

Routing, clocks and levels waited on the timing audits of func and shift at
SS, which SG7b started itself and which were still running when the session
landed.

Reading
-------

- The RTL comparison and the port buffers now pass: the top is synthesized
  with ``-nofsm`` (SG3 failed on 36 recoded registers), and every top port
  meets a buffer in the rows below the partitions (SG3: 4,816 ports
  without). Both pending rows go.
- Hold: the worst paths are the X-port slices' (beat data into the egress
  registers), the link receivers' reset registers and the flag tables. The
  path behind SG3's -653 ps (the divider's counter into sync_sampled_reg)
  is no longer the worst. The paths were not traced to their taps.
- The detailed route was stopped after two passes with 4,122 violations,
  361 of them shorts (R05). The 138 shorts in the GDS, one of them between
  VDD and VSS, and the spacing markers are of the kinds that its report
  lists; they were not matched one by one, and where the markers lie over
  the die was not mapped.
- The crossings check passed in 80 s, where SG3 took 4.4 hours on F02's
  3.9 million fill cells; the timing audit of shift at SS had run 43
  minutes when the run was stopped (SG3's took almost three hours).
