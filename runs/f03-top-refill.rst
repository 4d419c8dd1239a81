F03: the routed top filled again with decap cells
=================================================

Why
---

SG3, the top's first whole ``signoff run``, had not ended after more than
seven hours. The command schedules each OpenROAD step on the routed
database by that database's size: it expects 22 bytes of memory a byte of
database for each run and 60 for itself, against 80% of the machine's 47 GB.
F02's ``final.odb`` was 1.06 GB, 870 MB of it the 3,927,610 one- and
two-site filler cells, so no two of those steps could run side by side. The
two timing audits alone took 2 h 49 min (shift) and more than 1 h 36 min
(func, unfinished at the stop), one after the other.

What was run
------------

The fill step of ``flow/finish.tcl`` again, on the same ``eco.odb`` (F02's
routed top, old flow), with decap cells of 22, 14, 10, 6 and 4 sites ahead of
the two fillers, in all three threshold voltages; then the GDS from the new
DEF with ``flow/gds.py`` and the partition's GDS. Extraction was not rerun:
fill adds no net, and the SPEF of F02 stands. The settings' ``[finish]``
table now holds this list, so the next build fills so.

Before the change, the routed top's nets were read for M1: its 228,138 M1
shapes are V1 landings on pins (228,099) and 39 pin patches, so no wire runs
on M1 where a decap's M1 could meet it.

Results
-------

.. csv-table::
   :header: Figure, F02, F03

   fill instances, "3,927,610", "430,238"
   "of them decaps (x10 / x6 / x4 / x2 / x1)", 0, "333,485 / 15,456 / 6,806 / 16,226 / 10,110"
   ``final.odb``, 1.06 GB, 289 MB
   ``final.def``, 459 MB, 158 MB
   ``final.gds``, 519 MB, 273 MB
   GDS streaming, 30 min, about 1 min
   placement check and supplies, passed, "passed (check_placement, PSM-0040 on VDD and VSS)"

DRC side by side: four 10 um windows at the places where SG3 found
markers, (268, 255), (300, 408), (470, 445) and (140, 468), were clipped from
both GDS files and run through the same KLayout deck that ``signoff``
copies. Away from the clip edges (markers more than 0.5 um inside), the
counts per rule are equal in every window (257, 187, 370 and 242 markers,
the kit's own cell rules and the routed top's known spacing misses). At the
clip edges, the decaps' diffusion and M1 add width and area markers that a
clip makes of any cell it cuts. This is an own side check on four windows,
not the sign-off's DRC, which SG4 runs on the new GDS.

Not run: extraction, timing and the hand-off views again (fill changes none
of them); the partition's fill (its database is 187 MB).

After F03
---------

The top's second whole run (SG4) was started on this database in its own
work tree. The machine was replaced about a quarter of an hour into it,
and the run, its folder and every built database were lost with it. By
then lock, design, size, bench (16 of 16), coverage and gatesim (24 of 24)
had passed and rtl was running; no report of it survives, so these are not
sign-off figures. The databases are rebuilt from the committed flow, which
fills so from the start.
