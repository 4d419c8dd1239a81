P08 and C10: the partition placed and clocked with port buffers and without state-machine recoding
=================================================================================================

``make place-ingress_port`` on ``8929107`` in a scratch build, 4 threads: the
flow of P07 with ``synth -nofsm`` (Q01) and ``buffer_ports`` ahead of the
placement's electrical repair (``place.buffer_ports``), for SG1's 39 ports
that met logic without a buffer.

.. code-block:: text

   [INFO RSZ-0027] Inserted 644 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 327 BUFx2_ASAP7_75t_L output buffers.

======================  ==================  ==================
                        P07                 P08
======================  ==================  ==================
Instances placed        47,028              47,348
Setup at SS (ps)        +32 / +226 / +29    +8.9 / +174.9 / -6.9
Hold at FF (ps)         -12                 -12.3
Utilization             54.1%               53.9%
Floorplan check         passes              35 of 35 pass
======================  ==================  ==================

The placement put in 971 port buffers, which cost setup on the port paths:
clk_qtr misses by 6.9 ps at placement (one endpoint), which the tree stage's
repair has to recover. The clock tree, routing and the sign-off run of this
flow have not run, so SG2's figures and the built databases stand for the flow
before ``8929107``.
Clock tree (C10)
----------------

``make cts-ingress_port`` on the same build, 4 threads, 16 minutes. The
tree stage's setup repair recovered the placement's miss. Its hold repair
put in 11,037 buffers (C04: 19,194) and stopped short of the margin
(RSZ-0064), as in C04. The shift pass met hold on the scan clock:

.. code-block:: text

   setup slow clk_core  endpoints  21631  worst     12.4 ps
   setup slow clk_half  endpoints  14792  worst    118.6 ps
   setup slow clk_qtr   endpoints   3329  worst     17.8 ps
   hold  fast clk_core  endpoints  21631  worst    -41.2 ps  total -2057.1 ps
   hold  fast clk_half  endpoints  14792  worst    -41.7 ps  total -3185.1 ps
   hold  fast clk_qtr   endpoints   3329  worst    -45.2 ps  total -4477.2 ps
   hold  fast clk_scan  endpoints  59361  worst      1.9 ps   (shift pass)
   utilization 60.1% of 28690.6 um2 core, 64,834 instances

Against C04 (+17 / +167 / +44 ps, hold -55 ps, 61.5%, 68,820 instances)
the tree stage ends with less area and a smaller hold miss. Routing of this
database was not run.
