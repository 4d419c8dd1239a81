T07: the top placed with rows below the partitions and a buffer at every port
=============================================================================

SG3 found 4,816 top ports that met a cell or a partition pin with no buffer
between, and R03a found that hold buffers on the ingress ports could only be
placed above the partition row, since the partitions sat on the core's south
edge with nothing but the 2.16 um margin below them. From ``28e4750`` the
partitions sit 8.64 um above the core's edge (``macros.partition_offset_um``),
the 24 rows below them hold the ingress ports' buffers, and the placement
buffers every port (``place.buffer_ports``). The removal of port buffers
before global routing (``route.feedthrough_um``) is gone. The top's outline is
unchanged (core 539.6 x 540.0 um), since its height is set by its area.

Three placements stopped
------------------------

``make place-corner_turn``, 8 threads, on the partition's placed abstract of
P09:

.. code-block:: text

   [INFO RSZ-0027] Inserted 2415 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 2923 BUFx2_ASAP7_75t_L output buffers.
   [INFO DPL-0034] Detailed placement failed on the following 20 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 20 buffers belonged to egress ports at the north corners (``egr0_data``
bits at x = 2 to 4 um, ``egr3_time`` bits and ``egr3_valid`` at x = 540 to
542 um). The strips between the corners and the outer SRAMs, 7.78 um (west)
and 7.47 um (east) between halos, had lost their rows to the 8.64 um minimum
row length, which keeps the 7.34 um channels between partitions free of rows,
and the nearest rows lay beyond the legalizer's reach of 27 um.

- T07a: a minimum of 7.56 um (``fc3a1fa``) gave the west strip its rows;
  the ten east buffers still failed.
- T07b: at 7.4 um (``4ed872a``) the east strip still had no rows, while a
  trial floorplan at 7.2 um put rows in the channels between partitions. The
  row cut did not follow the strips' widths as computed from the halos, and
  why was not found, so no minimum was set between the two. The SRAM pairs now stand 13.6 um apart
  instead of 14 (``7e78e44``), which widens the east strip to 7.88 um; a trial
  floorplan then had rows in both corner strips and none in the channels.
- T07c: the placement passed legalization, and ``check_placement`` failed on
  26 tap cells of the new rows (DPL-0004), which lay under the channel
  blockages: those began at the core's edge. They now begin at the
  partitions (``072457e``).

Results
-------

The fourth run (``072457e``) placed the top:

.. code-block:: text

   [INFO RSZ-0027] Inserted 2415 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 2923 BUFx2_ASAP7_75t_L output buffers.
   [INFO RSZ-0038] Inserted 834 buffers in 143 nets.
   setup slow   clk_core  endpoints  30026  worst    -29.0 ps  total     -478.2 ps
   setup slow   clk_half  endpoints   1044  worst    263.4 ps  total        0.0 ps
   setup slow   clk_qtr   endpoints  13737  worst    108.5 ps  total        0.0 ps
   hold  fast   clk_core  endpoints  30026  worst     -5.3 ps  total       -9.5 ps
   utilization 53.5% of 291366.7 um2 core

======================  ======================  ======================
                        T06                     T07
======================  ======================  ======================
Setup at SS (ps)        +21 / +252 / +20        -29.0 / +263 / +109
Hold at FF (ps)         -12                     -5.3
Port buffers            none                    5,338
Instances placed        62,564                  67,681
Utilization             53.4%                   53.5%
Chains (longest)        24 (806)                24 (806)
======================  ======================  ======================

The clk_core miss lies inside a link receiver's queue
(``g_link[0].u_link_rx`` ``push_key`` to ``head_key``), not on a port path;
T06 met it by 21 ps, so it moves with the placement, and the tree stage's
setup repair has to take it up. The top's chains are now stitched by clock
branch too (17 of 805 to 806 flops on clk_core, one of 397 on clk_half, six
of 721 to 722 on clk_qtr).

Not run: the tree stage and routing of this placement.
