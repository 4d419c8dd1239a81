R04 and F04: the partition routed and finished on the current flow
===================================================================

``make route-ingress_port final-ingress_port views-ingress_port`` on C11's
database (``0519a4f``), 8 threads, in the same make run as P09 and C11. The
ECO stage passes the routed database on unchanged (``eco.passes = "none"``,
run E01).

.. image:: images/ingress_port_route_r04.png

Global routing found no overflow (M2 38.5%, M3 48.4%, M4 30.0%, M5 29.5%,
M6 4.8%). The detailed router converged without a stop:

.. code-block:: text

   first pass          22,900 violations   40 min 45 s
   second pass          3,384              55 min 45 s
   third pass           2,365              36 min 29 s
   then                 71, 20, 17, 0
   [INFO DRT-0267] cpu time = 20:35:41, elapsed time = 02:43:10, peak = 28064.91 (MB)
   [INFO ANT-0002] Found 0 net violations.

R02 took 4 h 8 min and nine passes with 19,194 hold buffers in the way; with
3,653 here the route took 2 h 43 min. Fill put in 80,363 decap and filler
cells (F01: 347,960 fillers), and the finished database is 111 MB.

Timing on the router's extracted parasitics (``final_summary.txt``), both
corners in one session:

.. code-block:: text

   setup slow clk_core  endpoints  21631  worst     14.9 ps  total        0.0 ps
   setup slow clk_half  endpoints  14792  worst     59.8 ps  total        0.0 ps
   setup slow clk_qtr   endpoints   3329  worst      7.3 ps  total        0.0 ps
   hold  fast clk_core  endpoints  21631  worst    -11.2 ps  total    -1621.5 ps
   hold  fast clk_half  endpoints  14792  worst     -6.6 ps  total      -11.2 ps
   hold  fast clk_qtr   endpoints   3329  worst     -3.9 ps  total       -7.8 ps
   utilization 57.3% of 28690.6 um2 core

==========================  ======================  ======================
                            R02 and F01             R04 and F04
==========================  ======================  ======================
Setup at SS (ps)            +39.3 / +100 / +74.2    +14.9 / +59.8 / +7.3
Hold at FF (ps)             -18.2                   -11.2
Detailed-routing result     0 after 9 passes        0 after 7 passes
Route time, 8 threads       4 h 8 min               2 h 43 min
Instances (no fill)         70,242                  53,894
Utilization                 61.8%                   57.3%
Fill cells                  347,960                 80,363
==========================  ======================  ======================

The worst hold misses run from ``block_words`` into ``u_link_tx`` words,
between two gated trees that the router's parasitics moved apart. Six pins
exceed the 320 ps slew limit at SS by up to 17.7 ps, the worst a scan input
(``u_stream_align.write_position[0]_reg/SI``) at the end of a longer chain
wire. The hand-off views were written one corner a session.

Not run: the ECO's hold and slew repairs (off since E01), which these misses
now call for.
