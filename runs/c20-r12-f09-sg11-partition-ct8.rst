G01, C20, C21, R12, F09, SG11: the partition on the mended leaf balance, signed off again
=========================================================================================

The build folder of the last session was still on the machine, so no
rebuild from placement was needed. Both levels' trees were built again
with ``5a9c4a5``'s leaf balance (CT8), on ``187764b``, and the partition
was routed, finished without an ECO (``2729b07``) and signed off. All runs
at 8 threads.

Hold-gap probe (G01)
--------------------

SG10 read the partition's hold misses on input-port paths worse than the
flow did. The probe read R10's routed database with R10's own extraction
(``route.spef``) in OpenROAD sessions loaded in different ways, each
reporting the worst hold path from the two ports that SG10 named:

.. code-block:: text

   mode   corners loaded   scan controls      rst_qtr_n path   scan_in[4] path
   func   fast             held (SDC)         +21.9 ps         -4.15 ps
   func   slow and fast    held (SDC)         +20.0 ps         -1.95 ps
   shift  fast             held (SDC)         +2.63 ps         (not timed)
   shift  fast             freed (flow)       +2.63 ps         +23.2 ps
   shift  slow and fast    freed (flow)       +2.63 ps         +23.2 ps
   SG10 (F08)                                 -9.6 ps (shift)   -4.2 ps (func)

- In func, the fast corner alone reads the scan_in[4] path as sign-off
  does (-4.15 against -4.2 ps); with both corners in one session, as
  every repair of the partition ran until now, it reads 2.2 ps better.
  The ECO therefore now repairs hold in sessions of the fast corner alone
  (``eco.hold_session = "fast"``): a setup pass with both corners, a
  func hold pass and a shift hold pass with the fast corner alone.
- In shift, neither the corners nor the scan controls move the
  rst_qtr_n path: the flow reads +2.63 ps, sign-off -9.6 ps. The mean
  clock arrival that ``at_mean_arrival`` takes for ``clk_scan`` is
  196.5 ps with the scan controls held and 192.1 ps with them freed
  (the SDC is read while they are held). Reading the SDC before or after
  the SPEF changed nothing (+2.72 ps). SG11's report later showed which
  reference pin sign-off takes (see below). The ECO's hold passes give the three reset inputs' first
  registers (``rst_qtr_q_reg``, ``rst_core_pipe[0]_reg``,
  ``rst_half_pipe[0]_reg``) 24 ps of hold uncertainty in place of the
  SDC's 10 ps (``eco.hold_uncertainty_ps``); with it the probe read the
  rst_qtr_n path at -11.4 ps, close to sign-off's reading.
- 287 shift port paths read under 25 ps at FF in the flow's session; the
  worst after rst_qtr_n are scan-enable paths (7.0 ps, into
  ``cfg_rdata[31]_reg/SE``), which sign-off does not time in shift, since
  it holds ``scan_enable`` at 1.

Partition tree (C20)
--------------------

C20 repeats CT8's trial within the flow:

.. code-block:: text

   setup SS            +13.4 / +71.6 / +17.9 ps (C18: +10.4 / +71.4 / +18.3)
   hold FF             +1.6 / +2.0 / +2.0 ps after 3,294 func hold buffers
   shift hold          met (+2.0 ps at FF) with 897 buffers (C18: 1,693)
   latency at SS       clk_core 260.2 to 399.3 ps, clk_half 305.9 to
                       446.0 ps, clk_qtr 318.6 to 414.6 ps
   instances           53,684, 57.5% of the core

Top tree (C21)
--------------

On C20's clock-tree abstract, the top's tree repeated C19 within a few
picoseconds: setup SS -68.6 / +13.1 / -16.1 ps (C19: -71.6 / +13.1 /
-15.6); the func hold pass stopped at its cap with hold at FF -402.2 /
-23.2 / -40.6 ps after it, as in C19; shift met (+1.5 ps); 93,306
instances. The partition's earlier registers change nothing at the top,
whose hold misses come from its own tree.

Partition route (R12)
---------------------

.. code-block:: text

   after global route    setup SS +26.5 / +69.6 / +15.0 ps; hold FF -14.4 /
                         -6.5 / -32.7 ps
   slew repair           66 buffers on 32 nets, 1 resized
   hold repair           1,538 endpoints, 2,379 hold buffers (R10: 2,450)
   after repair          setup SS +26.2 / +40.2 / +14.2 ps; hold FF -1.1 /
                         +5.0 / +5.3 ps; 56,129 instances, 58.2% of the core
   detailed route        7 passes: 23,117, 3,419, 2,428, 78, 17, 14, 0
                         violations; 3 h 22 min alone on the machine, peak
                         28.8 GB (R10: 3 h 30 min beside the top's router)
   antennas              0 net and 0 pin violations

ECO (E05): not run
------------------

At 3 h 22 min for R12's own detailed route, an ECO whose detailed route
sweeps the whole die (E04) would have left no time for a sign-off run in
the session. The ECO that ``make`` started was stopped at its start, and
``eco.passes`` is ``"none"`` again, so that F09 is R12 as routed. The ECO's
new settings (``eco.hold_session``, ``eco.hold_uncertainty_ps``) have not
run.

Finish (F09)
------------

Fill, extraction, GDS and hand-off views (Liberty one corner a session).
On the flow's own extraction, both corners in one session:

.. code-block:: text

   setup at SS          +18.7 / +54.8 / +4.7 ps (F08: +10.4 / +55.3 / +22.5)
   hold at FF           -2.4 / -3.1 / +1.9 ps (F08: -2.4 / -0.4 / -0.8)
   instances            56,129, 58.2% of the core, SLVT 2.0%

``make scan-shift-ingress_port SCAN_STAGE=final`` on F09: 24 of 24 chains
shift the pattern through (1,662 shifts, 488 s in Icarus), and the broken
chain fails as expected. Picture: ``images/ingress_port_final_f09.png``
(M2 and M5).

Sign-off (SG11)
---------------

``signoff run signoff/ingress_port.toml -j 8 --record --out
build/signoff/sg11-ingress_port`` on F09, 39 minutes:

.. code-block:: text

   SIGNOFF FAIL ingress_port (not signed off): 25 passed; failed: clocks;
   open: slack

   clocks      clock slew passes: the pending row ingress_port:clocks:slew/*
               has nothing left under it and fails as stale (SG10: 61.2 ps
               at 2 pins); the row is now removed. Port skew at SS 53.5 ps
               against 48.8 ps at 1 of 297 port registers,
               g_transpose[3].u_transpose.row_data[107]_reg at 343.1 ps
               against a mean of 289.5 ps (SG10: 96.7 ps at 7, the link
               transmitter's send pointers, which are gone)
   slack       setup met, worst +1.3 ps at SS in func (scan_in[13] into
               u_ingress_rx.out_beat[491]_reg/SI; reg-to-reg and outputs
               +22.0 ps and more); hold at FF -4.7 ps in func (scan_in[4]
               into lnk_block[0]_reg/SI, 6 of 39,425 endpoints) and -6.3 ps
               in shift (rst_qtr_n into rst_qtr_q_reg/D, 8 endpoints)
   pass        electrical, lvs, drc, routing, ir, power, rtl, equiv,
               gatesim 24 of 24, bench 17 of 17, coverage, mutants,
               crossings, sdc, constrained, exceptions and the rest

Figures written to ``runs/signoff.csv``: cell area 10,979 um2, power
31.9 mW, wire length 542,110 um, setup slack +1.3 ps, hold slack -6.3 ps.

Sign-off's shift hold path (``timing/shift/FF/hold.rpt``) counts
rst_qtr_n's input delay from ``u_stream_align.successor_time[21]_reg/CLK``
at 180.6 ps, a register behind two clock gates; the flow's session on R10
counted it from ``rst_half_pipe[1]_reg/CLK`` at 189.0 ps. The flow reads
the SDC, and with it ``at_mean_arrival``, while scan_mode and scan_enable
are held at 1, where the gated registers have no clock in OpenSTA, and
frees them only after; with them free the mean of clk_scan's arrivals is
4.4 ps earlier (G01). Read on F09 itself in the same way (fast corner
alone, scan controls held or freed after the SDC), the flow counts the
delay from ``rst_half_pipe[4]_reg/CLK`` at 193.0 ps and reads the path at
+6.0 ps; sign-off's reference pin is 12.4 ps earlier and its slack
12.3 ps worse, so the choice of reference pin is the whole gap.
Reading the shift SDC with the scan controls free in the flow's shift
sessions is the next change; not yet made.

Reading
-------

- The mended leaf balance (CT8) took the link transmitter's port
  registers back into line: SG11 lists one transpose register 4.7 ps over
  the port-skew limit where SG10 listed seven up to 47.9 ps over. The clock
  slew miss at TT is gone too.
- Hold at sign-off is left on input-port paths alone, as in SG10, since no
  repair ran after routing. The ECO for them is written but did not run.
- Setup at clk_qtr on the flow's extraction is +4.7 ps (F08: +22.5 ps);
  sign-off reads the partition's worst setup at +1.3 ps on a scan input's
  port path. Both are met.

Shift constraints read with the scan controls free (G02)
--------------------------------------------------------

``read_mode_constraints`` (``flow/backend.tcl``) now keeps scan_mode and
scan_enable free while the shift SDC is read, where it used to free them
only after: the SDC's two ``set_case_analysis`` commands on those ports
are passed over, and every other one stands. Read so on F09 (fast corner
alone), the flow counts rst_qtr_n's input delay from
``u_stream_align.successor_time[21]_reg/CLK`` at 180.64 ps, as sign-off
does, and reads the path at -6.35 ps (SG11: -6.345 ps). The scan-enable
paths into the SE pins, which the flow times in shift and sign-off does
not, now read down to -13.35 ps (``cfg_rdata[31]_reg/SE``), so the shift
hold passes will put buffers on them too. On the top's C21 tree (placement
parasitics, fast corner alone) the change reads and the worst shift hold
is -2.3 ps, on X-port egress outputs. The stages have not run with it:
it takes both levels back to their trees. The ECO's hold uncertainty on
the reset registers (``187764b``), a stand-in for the untraced gap, is
taken out again.

C22, the partition's tree stage with this change (``6d0733d``), repeated
C20's func results exactly (setup SS +13.4 / +71.6 / +17.9 ps, hold FF
+1.6 / +2.0 / +2.0 ps). Its shift pass read hold at FF as -64.1 ps before
repair (TNS -21,247.7 ps) and met it (+2.0 ps) with 1,652 hold buffers on
1,233 endpoints, against C20's 897; 54,438 instances, 57.7% of the core.
Which of the new endpoints are scan-enable paths and which port or gated
paths was not counted. C22 was not routed.
