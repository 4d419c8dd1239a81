E02: the partition's ECO with only the moved pins' nets routed again
===================================================================

E01 was stopped in its first detailed-routing pass with 15,263 nets to route
again. ``58658e5`` since narrowed the set to the nets whose pins moved. E02
ran the ECO's func pass (``flow/repair.tcl``, both corners, extracted
parasitics) on R02's routed database in a scratch build, 4 threads, with the
ECO's repairs on and nothing else changed.

.. code-block:: text

   repair: func at slow fast, worst setup 39.3 ps, worst hold -18.2 ps
   [INFO RSZ-0046] Found 5819 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1191 hold buffers.
   repair: 9166 nets to route again

==============================  ==============  ==============
                                E01 (9a3d158)   E02 (e99a994)
==============================  ==============  ==============
Hold buffers                    1,191           1,191
Nets to route again             15,263          9,166
Pin access                      12 min, 8 thr.  24.5 min, 4 thr.
First pass, when stopped        90%, 11,337     30%, 2,458
Time in the first pass          52 min          22 min
Router memory                   not read        24.8 GB
==============================  ==============  ==============

The first 20% of the die routed without a violation, and violations rose from
there. The run was stopped at 30% because the router's 24.8 GB, beside the
top's sign-off run, had left 1 GB of the machine's memory free. The narrower
net set did not change the picture: the incremental route of 1,191 buffers
costs about as much as a whole route of the crowded partition.

What follows for the next partition run:

- hold repaired at global route with a margin that covers what the
  extraction loses against the global-route estimate (R01 read +1.6 ps at
  global route, R02 -18.2 ps extracted), so that the routed ECO has tens of
  buffers, not a thousand;
- for those, only the touched nets' wires destroyed and the other guides
  kept, as ``signoff help closing`` describes under ECOs.

Not run: the shift pass, extraction and timing after the ECO.
