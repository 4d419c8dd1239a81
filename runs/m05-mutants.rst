M05: the partition's own mutants after sharpening the bench
===========================================================

The partition's first whole sign-off run (SG1) drew 30 mutants over the
partition's modules and tested them through the top's bench, with the
mutants in ``dut.u_port0``. It caught 24 of 30, under the bar of 85%:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught

We read each survivor against the RTL, the bench and the model, and hand-applied
the link and gate mutants to a copy of the RTL outside the repository, with a
copy of the bench that also printed every egress beat and ``ing_ready``.

Three of the survivors, and two of the control draw, needed stimulus that no
run had:

- ``start_low[15]`` stuck at 0 loses bit 15 of the held low start word when the
  partition takes another write before ``START_HI``. No run set a start time
  with bit 15 set in front of its traffic, and the partition's start words
  cannot be read back. ``axi`` now writes ``START_LO`` for frame 13001
  (``0xCB24``), a ``DELAY`` word of every partition, then ``START_HI``, and
  frame 13000 must be discarded.
- ``update_ring == POS_BITS'(p)`` stuck at 0 (row 5, stream 13) and its twin in
  the control draw (row 3, stream 17) leave a row valid under a one-beat burst
  that overwrites it for the same frame. ``errors`` had such bursts on port 0
  at row 6 only. Port 0 now has them at rows 5 and 3 as well.
- The inverted clear condition of the control draw loses the reader's clear of
  row 4, stream 4. A row that is read and not cleared shows only when it is
  read again with the same tag and nothing wrote it in between, four frames
  later. Stream 4 of port 0 now runs at delay 1 with one-beat bursts in round 1
  of frames 14 and 16, so frame 17 reads the row of frame 13.

``reset_phase`` also gained a ``rst_core_n`` pulse of 2 core cycles, the
interface's shortest. It catches none of the survivors (see below).

M05, on ``12ef946``, 9 min 20 s at 4 jobs:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 559 s
           fail pending/all: nothing fails under the pending row ingress_port:mutants:all: remove the row
           note: survivor 2 (all): rtl/link_tx.sv:153: bit 1 of a constant inverted in 'slot_valid[g]', ...
           note: survivor 3 (all): rtl/frame_reader.sv:190: u_frame_reader.row_write[0] stuck at 0 in '|row_write', ...
           note: survivor 16 (all): rtl/link_tx.sv:78: 'slot_valid[g][send_pointer[g][3]]' stuck at 1, ...
           note: survivor 27 (all): rtl/link_tx.sv:152: 'slots_busy | slot_valid[g][0] | slot_valid[g][1]' stuck at 1 ...
           note: survivor 104 (control): rtl/link_tx.sv:68: '~write_slot' inverted in 'offer & ~write_slot', ...

The report gives ``all`` as 86.667% (26 of 30, 1 proved equivalent) and
``control`` as 95% (19 of 20). The one failing item is the pending row
``ingress_port:mutants:all``, which was removed with this record.

==========  ============  ==============  ==================================
Draw        SG1           M05             Caught by
==========  ============  ==============  ==================================
all         24 of 30      26 of 30        #13 ``axi``, #29 ``errors``
control     17 of 20      19 of 20        #93, #94 ``errors``
==========  ============  ==============  ==================================

The survivors that stay, and why:

- #2, ``occupancy_stale`` reading group g+2. It only feeds the link clock gate
  enable, and ``slots_busy`` holds that enable high whenever any slot is full.
  With every slot empty all reads give 0, so the enable is the same in every
  state.
- #3, ``row_write[0]`` taken out of the frame reader's gate enable. Row 1 of a
  block is issued on the edge after row 0, and a ``clk_core`` reset clears the
  row stages and ``row_write`` together, so ``stage2_valid`` is high whenever
  ``row_write[0]`` is.
- #27, ``slots_busy`` stuck at 1, and #16, the slot check of ``send_word``
  stuck at 1. Both differ only for a grant that reaches the partition when the
  word is not in its slot. The top grants only words that it has a token for,
  and a slot stays full until its last word is sent.
- #104, the block taken on the ``clk_half`` edge instead of the edge between.
  The link words leave one core cycle later. In a zero-delay simulation the
  registers that change on that edge are still read with their old values, so
  the slots take the same data. In silicon it is a hold race with the
  transposes, which only the timing checks can see.

With #2, #3, #16 and #27 applied by hand, every egress beat and ``ing_ready``
of ``workload``, ``egress_stall``, ``reset_core`` and ``reset_phase`` was the
same as on the RTL, cycle by cycle. With #104 the beats were the same, some one
``clk_qtr`` cycle later, and in ``reset_core`` two beats of frames cut short by
a reset were not sent, which the interface allows.

Weakness found. After a ``rst_core_n`` pulse of 2 to 4 core cycles the top
leaves reset before the partitions enter theirs, 12 core cycles later, and
grants the tokens that each partition made in between once the partition has
left reset. The scratch runs saw two or three such grants a pulse on
``u_port0``, about four core cycles after its reset, and none for pulses of 5 to
12 core cycles. The partition drops them only because its slots are empty and
its link clock is gated then. A block needs at least 11 ``clk_half`` cycles
from its first row to its offer, and that margin is all that keeps such a grant
from sending an unrequested word. The interface allows pulses of two cycles.
The bench does not see the link, so ``reset_phase`` shows only that nothing
goes wrong at the ports.

Not checked: the bench with the new cases was run on the RTL alone
(``signoff run signoff/corner_turn.toml --only lock,design,bench``, 16 of 16
items, 96 s). Gate-level runs and coverage were not repeated. The row-state
checks reach rows (6, 12), (5, 13), (3, 17) and (4, 4) of port 0, so a draw
that hits another row of the same logic may survive.
