T09, C18, C19, R10, R11a: both levels rebuilt again, the partition routed for its ECO
=======================================================================================

The machine and its build folder were replaced again before these runs.
``make`` rebuilt both levels from the committed files at 8 threads, on
``627b840`` (the partition's ECO turned on; stages up to routing have the
inputs of ``d3059b6``): first the partition through its tree and its
clock-tree abstract beside the top's placement, then the top's tree and
routing beside the partition's routing, each in a ``make`` of its own.

Repeats
-------

.. code-block:: text

   T09 (top placement)    setup SS -29.0 / +263.4 / +108.5 ps, TNS -478.2 ps,
                          hold FF -5.3 ps, 67,681 instances, 53.5%: T08
   C18 (partition tree)   setup SS +10.4 / +71.4 / +18.3 ps, hold FF +1.6 /
                          +2.0 / +2.1 ps, 1,693 shift hold buffers: C16
   C19 (top tree)         setup SS -71.6 / +13.1 / -15.6 ps; func hold pass
                          at its cap; hold FF after it -402.2 / -23.2 /
                          -40.6 ps; shift met; 93,276 instances: C17
   R10 (partition, GR)    2,450 hold buffers on 1,574 endpoints; setup SS
                          +6.8 / +38.9 / +18.7 ps, hold FF -1.5 / +5.1 /
                          +5.1 ps: R08
   R11a (top, GR)         494 slew buffers on 309 nets; setup SS -164.5 /
                          +23.0 / +23.6 ps, hold FF -71.1 / -106.8 /
                          -208.2 ps, 93,840 instances: R09a

Detailed routing
----------------

R10's detailed route was far slower than R08's (1 h 31 min for all seven
passes), first beside R11a's router and then alone:

.. code-block:: text

   pass   violations   elapsed
   1      23,177       47 min 54 s   (R08: 23,216)
   2       3,241       1 h 13 min    (R08: 3,435)
   3       2,470       59 min        (R08: 2,603)
   4          94       29 min        (R08: 60)

At 00:53, with both routers on the machine (47 GB in use and 5 GB in swap),
R11a's first pass had reached 60% with 12,717 violations after 44 minutes
and R10's second pass 80% after 56 minutes. At that pace the top would
have been routed at about 03:45 and a whole sign-off run on it (2 h 40 min
in SG8) could not have ended in this session, so R11a was stopped, and the
partition went on alone to its ECO, finish and sign-off. The top's
global-route database (``route_global.odb``) was kept in the build folder.

ECO (E04)
---------

R10 routed clean in seven passes (23,177, 3,241, 2,470, 94, 7, 4, 0
violations). The ECO of ``627b840`` then ran on it with R10's own
extraction:

.. code-block:: text

   func pass, before      setup SS +11.0 / +55.7 / +21.9 ps; hold FF -2.0 /
                          -4.2 / -0.1 ps (TNS -5.1 / -4.2 / -0.1 ps)
   func pass              112 endpoints under 4 ps, 111 hold buffers, none
                          moved more than 3.5 um in legalization; hold FF
                          +4.0 / +4.0 / +4.3 ps on the new cells without
                          parasitics; 222 nets to route
   shift pass, before     hold FF +2.6 ps, SS +14.1 ps (clk_scan)
   shift pass             1 endpoint, 1 hold buffer; 224 nets without wires
   detailed route         pin access 13 min; the first pass had 0
                          violations at 10% of the die after 3 minutes and
                          902 at 60% after 30 minutes

The func pass read the worst func hold at FF as SG10 did (-4.2 ps, the
``scan_in`` path). The shift pass read +2.6 ps where SG10 read -9.6 ps on
``rst_qtr_n`` into ``rst_qtr_q_reg/D``, so this ECO does not see that miss.
The flow frees ``scan_mode`` and ``scan_enable`` in its shift sessions
(``read_mode_constraints`` in ``flow/backend.tcl``), so that the clock
gates' test enables pass edges in the timer, while sign-off holds both at
1 and times the gated registers on its own; the two readings differ on
this path by 12.2 ps. Which difference in the clock or data arrival makes
it was not traced.

At this record's commit the ECO's detailed route was in its first pass.
As in E03, a few hundred new nets among fixed wires cost a whole pass over
the die and leave violations for later passes; 112 buffers did not change
that.
The finish (F09) and the sign-off run (SG11) had not run, and would not
have ended in the session.
