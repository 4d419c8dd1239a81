X10, M10: the reader's SRAM flag under a planted fault
=======================================================

The fault: in ``rtl/xport_reader.sv`` the SRAM flag that the reader gives
the writer, ``reader_second``, taken from the last issued beat only when a
beat is both in flight and repeated (``flight_valid & replay``) instead of
when either holds. Every run of the bench passed on it at ``11b4013``.

Probe (X10)
-----------

A copy of the RTL with the fault and two displays, not committed: one where
the faulty flag differs from the right one while the reader is active, one
where an SRAM of the second stage has its write and read enables high in
the same cycle. On the bench of ``11b4013``:

.. code-block:: text

   run             flag differs   of which repeated beat   write and read in one SRAM
   egress_stall         520                 1                        0
   workload             264                 0                        0
   ingress_pause        708                 0                        0
   port_skew            672                 0                        0

Every difference is at beat 63, the last of a frame's first SRAM. While
the beat is only in flight, the writer's decision takes 8 or more core
cycles to become a write, and the beat's last word is read within 3, so
nothing shows. Only a beat that finds the beat register full and is read
again keeps the flag wrong long enough, and only if the writer then has
frame n + 2 waiting for that half. No run had both.

The new part of ``egress_stall`` stalls an egress port for 300 ``clk_qtr``
cycles once it has taken a given number of beats of its frame. Started
after 58 to 64 beats, on the faulty copy:

.. code-block:: text

   beats taken   repeated beat 63   write and read in one SRAM   run on the fault   run on the clean RTL
   58, 59, 60, 62, 63, 64     no              0                      passes               passes
   61                        yes          256 on each X-port         fails, 4 errors       passes

After 61 beats the output register holds beat 61 and the beat register 62,
so the reader issues 63 and repeats it. With all four ports stalled at once
only X-port 3's writer had frame n + 2 waiting; one port at a time, two
frames apart, all four fail.

M10, on the bench of ``1eb6e47``
--------------------------------

The top's configuration with ``--only lock,design,bench,coverage,mutants,faults``,
and the partition's with ``--only mutants``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 70 s
   PASS  coverage     6 of 6 items passed, 86 s
     lines 100 % (1277 of 1277), branches 99.595 % (492 of 494)
   PASS  mutants      2 of 2 items passed, 703 s
     all 27 of 30 caught, control 18 of 20 caught (1 others proved equivalent)
   PASS  faults       1 of 1 items passed, 70 s
     reader_second_and: caught by bench:run/test=egress_stall: BENCH FAIL egress_stall: 4 errors,
     after: BENCH ERROR egress 0 at 34845920: frame 3043 beat 63: 32 antennas differ
   partition: PASS  mutants  2 of 2 items passed, 456 s
     all 26 of 30 caught, control 18 of 20 caught

The RTL is that of M09, from whose text the draw is made. The top draw's
control survivor
``link_tx.sv`` line 112, the credit check stuck at 1 on port 0, is now
caught by ``egress_stall``: beats 116, 120 and 124 of frame 3053 on egress
port 1 carry other samples. Its survivors are ``frame_reader.sv`` line 231
(``stop_request`` reset value), ``clock_gate.sv`` line 16 (a row gate's
``clk_in`` inverted), ``corner_turn.sv`` line 480 (X-port 1's gate enable),
``ingress_port.sv`` line 111 (``core_running``) and ``stream_align.sv``
line 579 (``update_pending`` of port 3). The partition's six survivors are
those of SG19.

``egress_stall`` now has 54 frames (43 before) and takes 4.2 s of CPU
(2.9 s before). A stimulus whose stall never starts (a beat count of 200,
above the frame's 128) ends the run with ``BENCH ERROR ... 4 egress stalls
at a frame position never started`` and ``BENCH FAIL``.

