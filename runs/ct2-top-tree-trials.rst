CT2: where the top's clock insertion delay goes
===============================================

C09 aimed the top's registers at 980 ps (clk_core) and 1,030 ps (divided
clocks) from the clk_core pin, against 600 and 710 ps in the requirements.
CT2 reads the raw tree, before any balance buffer of our own, to find out
where that delay comes from. Each trial ran the first part of
``flow/cts.tcl`` (up to the tree builder, the clock cell threshold and the
partition chains) on T06's placed top (``build/corner_turn/place.odb``) with
the finished partition's views, 3 threads each, side by side. Latencies are
at SS on placement parasitics, with clock wires at M5's resistance, over the
top's own register clock pins.

Trials
------

.. csv-table::
   :header: Trial, Change against C09's tree, "clk_core min / median / 95% / max (ps)", "clk_qtr median / 95% (ps)", "u_port3 clk_core / clk_qtr pin (ps)", Delay buffers

   A, none (C09's tree step), 831 / 906 / 980 / 1054, 968 / 989, 431 / 914, 241
   B, ``-delay_buffer_derate 0.0``, same as A, same as A, same as A, 241
   C, "B, divider cells beside the pin, a BUFx16f behind each clock mux", 737 / 918 / 1106 / 1210, 983 / 1003, 385 / 597, 677
   F, ``-no_insertion_delay``, 487 / 900 / 1020 / 1072, 918 / 958, 423 / 910, 0
   G, "F, divider cells beside the pin", 485 / 898 / 1018 / 1071, 917 / 957, 422 / 909, 0
   H, "F, the 62 outermost clock gates beside the middle of the top's logic", 455 / 943 / 1057 / 1130, 917 / 957, 420 / 909, 0
   I, "A, the 62 outermost clock gates beside the middle", 812 / 873 / 905 / 967, 959 / 980, 421 / 905, 251
   J, "I, a BUFx16f behind the clk_half and clk_qtr muxes", 812 / 873 / 905 / 967, 990 / 1016, 420 / 630, 296
   K, "J, divider cells upsized (counter SDFHx4, inverter INVx4, clock buffers BUFx16f)", 813 / 874 / 906 / 968, 949 / 975, 421 / 589, 296

Trials D and E (C with ``-no_insertion_delay`` or a derate of 0.01) are left
out of the table: the buffer behind the clk_core mux hid the root net from
the tree builder, which then built no tree on it, and repair buffers with
fanouts of 45 to 69 carried the clock instead. The same happened in C, so
C's clk_core figures do not describe a tree either. A derate of 0.0 is
taken as no setting at all (B equals A).

Findings
--------

- Even with no delay buffer of the tree builder's (F), half of the top's
  clk_core registers sit 900 ps or more behind the pin. The delay is in the
  structure, not in the balance.
- Trial I's register at the 95th percentile (905 ps) shows the parts:

  .. code-block:: text

     pin buffer and scan mux (AO22x2, 128 ps slew)        86 ps
     trunk from the west pin to the tree's root (4 bufs) 173 ps
     root tree to the unit's gate (with 1 delay buffer)  110 ps
     outer clock gate (ICGx2)                             40 ps
     its tree across the X-port slice (3 delay buffers)  293 ps
     row clock gate (ICGx1) and its subtree                75 ps

- The partitions' divided clock pins hang behind the tree that the builder
  puts ahead of the cloned clock muxes. A strong buffer behind each divided
  mux (J) brings u_port3's clk_qtr pin from 905 to 630 ps and u_port0's from
  683 to 409 ps, and the tree builder then delays the top's divided
  registers to the gated branches (median 990 ps).
- The divided clocks start 200 ps after the clk_core mux: the counter's scan
  flop (82 ps clock-to-output), an INVx1 and a BUFx4 that drives the long
  wire to the builder's first buffer (51 ps at 80 ps slew). Upsizing those
  cells (K) brings the divided muxes' outputs from 295 / 305 ps to 257 / 263
  ps and the partitions' divided pins about 40 ps earlier.
- Moving the outermost gates beside the middle of the logic (I) narrows
  clk_core from 831 to 1,054 ps to 812 to 967 ps, but the gates' own trees
  then cross the whole slice, so the top stays near 900 ps.

What the top's tree needs
-------------------------

The insertion limits cannot be met by balancing this tree. Before the next
placement of the top:

- a trunk of our own from the pin to the middle of the logic, on M5 and M6
  with the strongest LVT buffers, and the scan mux driving one buffer only;
- each unit's outer gate at the root of its unit, driven from the trunk,
  with the tree builder building only the nets below the gates
  (``-clk_nets``), so that a gate's tree replaces part of the root tree
  instead of following it;
- the divided clocks started by stronger cells (counter flop, inverter and
  clock buffer in LVT at the largest drive), with the partitions' divided
  pins driven from their own buffer behind each mux;
- the partition's own share brought from about 350 to the planned 250 ps,
  since the top's trunk to u_port3 alone takes about 400 ps today.

Not run: the balance step, hold repair and timing of any trial; C and later
trials' effect on setup.
