P08: the partition placed with port buffers and without state-machine recoding
=============================================================================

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