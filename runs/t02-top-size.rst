T02: the top's size after the egress rework and clock gating
=============================================================

Two changes followed S01:

- RTL (``1545b88``): the X-port reader assembles egress beats on clk_core and
  replays a beat from the SRAM when the port cannot take it, so the egress
  skid buffers and the core-to-half gearbox are gone. The egress port copies a
  frame's flag table and number when it takes the first beat, which removes
  the reader's copy. Token queues steer runs without dynamic indices.
- Flow: ``clockgate`` in ``flow/synth.tcl`` puts one ICG (test enable on
  ``scan_mode``) in place of the hold muxes of every group of four or more
  flops with a common enable.

=================================  ========  =======
corner_turn                        S01       T02
=================================  ========  =======
Instances                          133,336   57,919
Buffers and ties                   --        4,352
Logic cells (size check's count)   --        53,567
Flops                              26,766    18,362
Clock gates                        14        269
=================================  ========  =======

The logic count is 433 cells under the bar of 54,000. The margin is thin, and
about 3,900 inverters between flops are left that a polarity step after flop
mapping could remove. The bench passed all eleven runs at 100% of port rate on
this RTL (B02).

With the same flow the partition fell from 51,997 to 45,860 instances.
