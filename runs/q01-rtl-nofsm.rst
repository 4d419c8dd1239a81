Q01: the partition's RTL comparison without Yosys's state-machine recoding
==========================================================================

The ``rtl`` check of SG1 and SG2 found 660 of 19,526 partition registers
whose next state differs from the RTL, and four netlist registers without
an RTL partner: ``burst_mode[2:3]`` and ``occupancy_seen[0][2:3]``, which
the RTL declares two bits wide. The synthesis log of the partition shows the
cause:

.. code-block:: text

   Found FSM state register ingress_port.u_stream_align.burst_mode.
   Extracting FSM `\u_stream_align.burst_mode' from module `\ingress_port'.
   Recoding FSM `$fsm$\u_stream_align.burst_mode$10548' ... using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.

Yosys's ``synth`` runs its ``fsm`` pass unless told otherwise, and the
one-hot state then has no register-for-register partner in the RTL. The
registers whose logic reads the recoded state fail with it.

Run
---

Both netlists were put in a database without placement and checked with
``signoff run --only rtl`` from a scratch configuration that names the
netlist as both ``synth`` and ``odb`` (3 jobs each, side by side):

- the partition's synthesis netlist of SG2 (``build/ingress_port/synth.v``,
  ``synth`` with its state-machine pass), as the control;
- the same RTL synthesized on ``edab6f9`` with ``synth -nofsm`` and no other
  change (45,640 instances against 45,872, 19,264 flops against 19,266).

.. code-block:: text

   control  FAIL  rtl   5 of 6 items passed, 1016 s
                  fail registers: 660 of 19526 registers' next states differ from the RTL
   -nofsm   PASS  rtl   7 of 7 items passed, 1320 s
                  note: not a full proof: 141 of 59175 compare points rest on 20000 random cycles

The control repeats SG2's failure exactly on the synthesis netlist alone, so
layout plays no part in it, and ``-nofsm`` removes it. ``flow/synth.tcl``
calls ``synth -nofsm`` from ``8929107``. The built
databases of both levels predate it, so the change takes effect with the
next synthesis. Timing and area of the ``-nofsm`` netlist were not run
further than synthesis.
