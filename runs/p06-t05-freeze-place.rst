P06 and T05: placement of the frozen RTL with full scan
=======================================================

Both levels placed again on ``4bc9f9c`` with the core sized for the scan
flops (``flow/floorplan.py`` counts each flop at its scan twin's area), the
partition at 4 threads and the top at 8, the top on the placed partition's
abstract. The RTL is the frozen RTL.

=================  ==============  ==============  ==============  ==============
Figure             P05 partition   P06 partition   T04 top         T05 top
=================  ==============  ==============  ==============  ==============
Core area, um2     26,112          28,691          268,739         291,367
Utilization        59.5%           54.1%           53.3%           53.4%
clk_core WNS       +8.2 ps         +32.1 ps        +23.6 ps        +45.6 ps
clk_half WNS       +229.6 ps       +226.2 ps       +596.1 ps       +251.4 ps
clk_qtr WNS        +76.3 ps        +29.4 ps        +110.1 ps       +75.5 ps
Hold, worst        -11.5 ps        -11.6 ps        -17.2 ps        -11.5 ps
Instances placed   47,015          47,028          60,357          62,577
SLVT               2.2%            2.2%            1.9%            1.7%
Scan               yes             yes             no              yes
=================  ==============  ==============  ==============  ==============

The floorplan gives 52.6% in the partition and 52.9% at the top. The buffers
of the scan enable and the placement repair add the rest. The partition's
worst paths are scan-pin paths (``scan_out[3]``), its worst functional path
is on the link.

==============  ========  ======  ======  ==========
Level           Tree      Flops   Chains  Length
==============  ========  ======  ======  ==========
ingress_port    clk_core  10,380  13      798 to 799
ingress_port    clk_half  7,224   9       802 to 803
ingress_port    clk_qtr   1,662   2       831
corner_turn     clk_core  13,691  17      805 to 806
corner_turn     clk_half  400     1       400
corner_turn     clk_qtr   4,331   6       721 to 722
==============  ========  ======  ======  ==========

Figures are at SS with ideal clocks before any tree. The top's figures rest on
the placed partition's abstract.
