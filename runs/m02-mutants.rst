M02: mutants after sharpening the bench
=======================================

M01 (``signoff run --only mutants`` on ``7b40ced`` with the bench of that
commit) caught 24 of 30 mutants drawn over all modules, under the bar of 26,
and passed the control bar:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 958 s
           fail all: 80 % (at least 85), 24 of 30 caught

Survivors were a write strobe held on while the address arrives late, a reset
value in the frame reader, bit 12 of the error counter, the X-port's discard
path (no run made ``XPORT_DISCARDED`` non-zero), a transpose row clock gate
and an X-port clock gate enable.

The bench then gained (``d82de25``): strobed writes with late addresses in
``axi``, an error count past 4,096 and overwrites by short bursts in
``errors``, and a port left behind across ``rst_core_n`` in ``reset_core`` so
that the X-ports discard its old frames (each ``XPORT_DISCARDED`` must read
exactly 2 x S x F = 256).

M02, on the RTL after the top's rework: 27 of 30 over all modules (90%) and
16 of 20 in control logic (80%), in 768 s at 6 jobs. Survivors and why they
remain:

- a reset value of the reader's stop request that only moves an idle reader;
- an inverted bit of the writer's frame compare that needs two partitions to
  offer first frames in opposite order at the same moment (not run yet);
- a transpose row clock gate with an inverted clock, which captures the same
  data in zero-delay simulation;
- the partition's credit check stuck on: a partition never holds more than
  16 words of a group, and the bench cannot see the ``lnk_`` ports;
- ``core_running`` inverted in one partition, hidden by the zero-delay order
  of the divided clocks;
- ``lock_event`` in ``position_valid`` and one enable bit of a held frame
  number, which needs frame numbers that cross a multiple of 2^36.
