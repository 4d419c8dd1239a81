T03: top placement on the partition's abstract
==============================================

``make place-corner_turn`` at 4 threads on ``370da6a``: synthesis with clock
gating (57,919 instances), floorplan from 53% (core 517.5 x 518.4 um),
partitions in a row along the south edge with 12 um channels, 16 SRAMs along
the north edge, power grid to M9, then timing-driven global placement,
``repair_design`` and detailed placement. The partitions are the abstract of
the placed partition (P03). The run took 60 minutes, about 20 of them in the
supply check of the M7 to M9 grid.

.. code-block:: text

   setup slow   clk_core  endpoints  16103  worst   -217.8 ps  total  -560752.1 ps
   setup slow   clk_half  endpoints    614  worst    398.5 ps  total        0.0 ps
   setup slow   clk_qtr   endpoints   9398  worst    186.0 ps  total        0.0 ps
   hold  fast   clk_core  endpoints  16103  worst    -17.2 ps  total      -97.2 ps
   hold  fast   clk_half  endpoints    614  worst    -17.2 ps  total    -1078.7 ps
   utilization 53.2% of 268290.7 um2 core
   slvt 1126 of 62262 instances, 1.8%

clk_core misses by 218 ps, 22% of the period, against the aim of about 5%.
The worst path starts at the allocator's grant pointer and ends on the
X-port's flag table:

.. code-block:: text

   u_allocator.grant_pointer[7]_reg/QN          66 ps
   ... 19 cells: grant, accept, write select ...
   g_xport[0].flag_table[706]_reg/D           1141 ps   slack -217.8 ps

All 5,855 failing clk_core endpoints start at the allocator's round-robin
pointers (``u_allocator.grant_pointer[*]_reg``). The path already missed by
38 ps at synthesis with ideal wires.

======================================  =========  =======
Endpoints                               Count      Worst
======================================  =========  =======
X-port flag tables                      4,096      -218 ps
link receiver token queue heads         1,011      -83 ps
X-port writer held and count state      278        -187 ps
X-port frame numbers                    276        -42 ps
X-port gone bits                        20         -184 ps
enables of inferred clock gates         about 180  -185 ps
allocator eligibility registers         8          -36 ps
======================================  =========  =======

Diagnosis: the flag-table update is decoded from the allocator's accept in the
same core cycle, so the one-cycle allocator loop and the table's write decode
form one path of about 20 levels. The specification needs neither in one
cycle: the flags travel with the word, which lands six cycles later.

Fix for the next run: keep only the allocator's own loop (eligibility,
grant, pointer update) in one cycle, register the accept, and drive the flag
tables, writer state, queue pops and clock gate enables from the registered
copy a cycle later, as the discard counter already is. The completion test and
the queue-head eligibility must then allow for a grant still in flight. The
consumers lie 200 to 300 um from the allocator, so no placement setting closes
this. Not done in this revision.

clk_half and clk_qtr meet. The hold misses are ideal-clock figures before any
tree or hold repair.
