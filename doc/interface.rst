Tondern-CT interface
====================

This document gives what is seen at the ports and registers of ``corner_turn``
and of its partition ``ingress_port``. It is written to be verified from. The
architecture and the reasons behind these rules are in the specification.

Parameters
----------

``STREAMS`` is set in ``ingress_port`` and never overridden. The other sizes
follow from it.

============================  ===========================  =========
Name                          Value                        At S = 32
============================  ===========================  =========
S, antenna streams per port   ``STREAMS``: 16, 24, 32, 40  32
B, spectra per burst          floor(64 / S)                2
F, spectra per frame          2B                           4
Antennas per X-engine vector  4S                           128
Beats per frame, each port    S x F                        128
Link words per frame          4 x S x F per partition      512
============================  ===========================  =========

Clocks and resets
-----------------

===============  ===  ========================================================
Port             Dir  Description
===============  ===  ========================================================
``clk_core``     in   1.024 GHz from the chip PLL
``clk_scan``     in   100 MHz scan shift clock, used when ``scan_mode`` is 1
``div_sync``     in   divider phase mark, timed on ``clk_core``
``rst_n``        in   synchronous reset of every domain, timed on ``clk_core``
``rst_core_n``   in   asynchronous reset of the ``clk_core`` domain alone
``rst_half_n``   in   asynchronous reset of the ``clk_half`` domain alone
``rst_qtr_n``    in   asynchronous reset of the ``clk_qtr`` domain alone
``scan_mode``    in   1 selects ``clk_scan`` for all three clock trees
``scan_enable``  in   shift enable of the scan flops
``scan_in``      in   scan chain inputs, ``[119:0]``
``scan_out``     out  scan chain outputs, ``[119:0]``
===============  ===  ========================================================

The block divides ``clk_core`` with one 2-bit counter c. ``clk_half`` is the
inverse of c[0] and ``clk_qtr`` is c[1], so ``clk_qtr`` rises on the core edge
at which c becomes 2, and every ``clk_qtr`` rising edge is also a ``clk_half``
rising edge.

The counter is not reset. When ``div_sync`` is sampled high on a core edge,
c is 2 after the next core edge, so that edge is a ``clk_qtr`` rising edge.
Otherwise c counts up by one on every core edge. The system asserts
``div_sync`` on the core edge before a ``clk_qtr`` rising edge of the
neighbouring chips, either once after power-up or periodically (every 4n core
cycles). A pulse at that phase changes nothing, so the divided clocks never
stop or glitch in operation. A pulse at another phase shortens one divided
clock period and must only be given while traffic is stopped.

``div_sync`` must be pulsed at least once before ``rst_n`` is released, and again
after scan shift, since the counter is not reset and holds shifted data after
shift. Until the first pulse the divided clocks run at an arbitrary phase.

``rst_n`` resets every domain but not the divider. It passes two ``clk_core``
registers, then one register clocked by each domain in the top. The pipeline
has this fixed depth so that neighbouring chips that share ``rst_n`` leave
reset on the same edges. ``rst_n`` must stay low for at least 8 core cycles,
so that every ``clk_qtr`` register sees it.

``rst_core_n``, ``rst_half_n`` and ``rst_qtr_n`` are asynchronous. Each is
synchronized by two registers of its own clock and then resets its domain in
the top and in all four partitions. The other domains keep running. Each must
stay low for at least two cycles of its clock. What each
reset does to traffic is given under `Reset of one domain`_.

Each partition delays its ``clk_core`` reset by 12 core cycles and its
``clk_half`` reset by 6 ``clk_half`` cycles, under ``rst_n``, ``rst_core_n``
and ``rst_half_n`` alike, so that ``ing_ready`` is low before the logic
behind the port is reset. The top's own ``clk_core`` and ``clk_half`` logic
enters reset on the edge at which the reset reaches the partitions' inputs and
leaves it on the edge at which the partitions leave theirs, so both ends of the
link and of the configuration buses are in reset together. The edges at which
the ports open again are given in *Integration notes* (Resets).

In ``scan_mode`` all three trees run from ``clk_scan`` and the clock gates are
open. ``scan_mode`` and ``scan_enable`` are 0 in functional operation. The top
has 120 scan chains: bits 0 to 23 are its own, and bits 24+24p to 47+24p pass to
and from ``u_port<p>``, which has 24.

Ingress ports
-------------

There are four ingress ports, ``ing0_`` to ``ing3_``, on ``clk_qtr``. Port p
feeds partition ``u_port<p>``.

=================  ===  =====  =============================================
Port               Dir  Width  Description
=================  ===  =====  =============================================
``ing<p>_valid``   in   1      beat valid
``ing<p>_ready``   out  1      beat accepted when valid and ready are both 1
``ing<p>_data``    in   512    64 samples, byte i is channel i
``ing<p>_first``   in   1      first beat of a burst
``ing<p>_stream``  in   6      stream of the burst, on the first beat
``ing<p>_time``    in   48     timestamp of the burst's first spectrum
``ing<p>_flags``   in   4      burst flags, on the first beat
=================  ===  =====  =============================================

A sample is one byte, with the real part in [7:4] and the imaginary part in
[3:0], both two's complement. The block moves samples and never looks at them.

A burst is B beats of one stream. Beat k of a burst holds spectrum ``time + k``.
``stream``, ``time`` and ``flags`` are read on the first beat only. Flag bit 3
is reserved for the block's own missing-data flag. An F-engine that sets it
marks the burst's data as unusable, and it is passed on like the other bits.

The F-engine sends rounds. A round is one burst of every stream in stream order
0 to S-1, and the next round starts at timestamp ``time + B``. A frame is two
rounds and starts at a timestamp that is a multiple of F. Its frame number is
that timestamp divided by F.

``ing<p>_ready`` is an AND of registers, one of which is the partition's
``clk_qtr`` reset register. It is high in normal operation and low:

- from at most two ``clk_qtr`` cycles after a reset of any domain reaches the
  partition, and before any logic behind the port is reset, until the edge
  given in *Integration notes* (Resets);
- while the first-stage write that the head beat needs waits for an unread row
  of an older frame.

Ingress header checks
~~~~~~~~~~~~~~~~~~~~~

The port keeps an expected header (stream, timestamp). After an accepted or
discarded burst (s, t) it expects (s+1, t) if s < S-1 and (0, t+B) otherwise.

=========================================  ===================================================================
Burst on a locked port                     Outcome
=========================================  ===================================================================
Header equals the expected one             written
Round start other than the expected one    written, the port relocks on it, not counted
Other header that differs                  dropped, counted, the port unlocks
Next first beat before B beats (short)     dropped, counted, rows it wrote read as missing, the port unlocks
More than B beats (long)                   first B beats written, counted once, the port unlocks
Stream S or above                          dropped, counted, the port unlocks
=========================================  ===================================================================

Beats with ``first`` low before the first burst after reset, and extra beats of
a dropped burst, are ignored and not counted. A short or long burst below the
start time is counted.

A round start is a header with stream 0 and a timestamp that is a multiple of
B. After reset the port is unlocked. An unlocked port locks on a round start, or
on a header that is the successor of the previous burst's header, and writes
that burst. Other bursts on an unlocked port are dropped without count, except
that a stream of S or above is always counted. So one lost round costs that
round only: the next round start relocks the port, and the rows of the lost
round are read out as missing. ``ERROR_BURSTS`` counts dropped bursts on a
locked port, short and long bursts, and streams out of range.

A dropped burst moves the expectation and the write position on as if it had
been the expected one, locked or not, once the port has locked for the first
time since reset. Before the first lock nothing moves.
The header checks come first. A burst that passes them and lies below the start
time is then discarded without count, and the expectation moves on.

A burst is written only after its header is checked. A row written by a burst
that turns out short is marked as not written. A beat written over a valid row
of its own frame counts in ``OVERWRITTEN_ROWS`` when it is written, even if its
burst then turns out short. A beat written in the cycle in which a restart or
the reader's passing of its frame makes the row invalid is not counted. A beat
with ``first`` low that follows a complete burst belongs to a long burst.

After a reset of the ``clk_half`` domain the reader starts at the frame of the
first written burst, or at the frame after the last one sent on the link, if
that is later. The frame being read is the frame whose rows the reader is
reading, and it moves on once the last row of that frame has been read.

A relock on the expected header never restarts the reader. Any other relock
restarts it when its frame is behind the one being read, including a
timestamp that went backwards, or more than one frame ahead of both the frame
being read and the frame of the expected header. A restart makes every row
invalid, and the reader restarts at the frame of the lock point, or at the
frame after the last one sent on the link, if that is later. A relock off the
expected header that comes before an earlier start or restart has reached the
reader restarts it again, so the reader ends at the frame of the last lock
point, and the frame being read when the first one came may lose its unread
rows. After a start or restart the reader sends nothing until the data
reaches its frame.

The last frame sent on the link is the later of two records: the last frame of
which the reader has started a block since the ``clk_half`` domain left reset,
and the last frame of which the link transmitter has taken a block since the
``clk_core`` domain left reset. Frames therefore go out in increasing order
(see `Link words`_), and a frame that an X-port had partly received from the
partition goes out with that partition's words as zero samples flagged missing
(see `Egress ports`_).

Egress ports
------------

There are four egress ports, ``egr0_`` to ``egr3_``, on ``clk_qtr``. Port g
carries channel group g, channels 16g to 16g+15 of every ingress port.

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
``egr<g>_valid``  out  1      beat valid
``egr<g>_ready``  in   1      beat taken when valid and ready are both 1
``egr<g>_data``   out  512    two channels of 32 consecutive antennas
``egr<g>_first``  out  1      first beat of a frame
``egr<g>_time``   out  48     timestamp of the beat's spectrum
``egr<g>_flags``  out  128    4 flag bits for each of the beat's 32 antennas
================  ===  =====  ==============================================

Antenna a of the block is stream a mod S of ingress port a div S, for a in 0 to
4S-1. An egress frame f is sent in this order:

.. code-block:: text

   for t in 0 .. F-1                 spectrum in the frame
     for j in 0 .. 7                 channel pair, channels 16g+2j and 16g+2j+1
       for m in 0 .. S/8 - 1         antennas 32m to 32m+31

Byte 32k+i of the beat is channel 16g+2j+k of antenna 32m+i (k = 0, 1 and
i = 0 to 31). ``time`` is fF + t. ``flags[4i+3:4i]`` belongs to antenna 32m+i
and is the same on every beat of the frame: the OR of the flags of the F rows
of that antenna that were read for the frame, with bit 3 set if any of them was
missing. A row that was overwritten contributes the flags of its last burst
only. A missing row is sent as zero
samples. When an ingress port's data for a frame did not all reach X-port g
(after a reset, or when the partition moved on to a newer frame), every word of
that port in the frame is sent as zero samples, and the flags of its antennas
are exactly 4'b1000.

``egr<g>_valid`` is low while the ``clk_qtr`` domain is in reset. Once a beat
is valid it is held with its sideband until it is taken. With ``egr<g>_ready``
held high, a port in steady state sends one beat on every ``clk_qtr`` cycle.
The F-engines may be offset in time. An early one is held back with
``ing<p>_ready`` low until the latest one sends the same frame. With offset
F-engines the steady rate rests on simulation (*Tondern-CT specification*,
Allocator).

AXI4-Lite
---------

The register target is on ``clk_half`` with a 16-bit byte address and 32-bit
data. The protection signals are not used and are not ports.

===============  ===  =====
Port             Dir  Width
===============  ===  =====
``axi_awvalid``  in   1
``axi_awready``  out  1
``axi_awaddr``   in   16
``axi_wvalid``   in   1
``axi_wready``   out  1
``axi_wdata``    in   32
``axi_wstrb``    in   4
``axi_bvalid``   out  1
``axi_bready``   in   1
``axi_bresp``    out  2
``axi_arvalid``  in   1
``axi_arready``  out  1
``axi_araddr``   in   16
``axi_rvalid``   out  1
``axi_rready``   in   1
``axi_rdata``    out  32
``axi_rresp``    out  2
===============  ===  =====

The target handles one write and one read at a time. A write is accepted when
both its address and its data have been taken. ``awready``, ``wready``
and ``arready`` are low while the top's ``clk_half`` logic is in reset, which
lasts until the partitions leave theirs (see `Clocks and resets`_), and high
in the first cycle after it. Address bits [1:0] are ignored. A write with a
``wstrb`` other than 4'hF writes only the enabled bytes. An access to an
unmapped address answers SLVERR (2'b10) and a read of it returns 0. A write to a
read-only register is ignored and answers OKAY. ``rst_half_n`` and ``rst_n``
reset the target, and an access in progress is lost without a response, so the
master must be held in reset with it.

Accesses that meet:

- A write and a read that are accepted in the same cycle are performed write
  first. A read of the written register returns the new value.
- A counter that counts in the cycle in which it is read returns the value
  before that count.
- A write of ``DELAY[s]`` applies from the first beat of stream s that the
  header check reads after the write reaches the partition. The partition
  samples the write at the second ``clk_half`` edge after the target accepts
  it. The header check reads a first beat at the second ``clk_half`` edge after
  it is taken at ``ing<p>_`` at the earliest, and later while the beat waits
  behind a first-stage write.
- A write of the start time takes effect for the next burst whose first beat
  is checked after the write reaches the partition.

Registers
~~~~~~~~~

==============  =====================  ====  =====================================
Address         Name                   Type  Contents
==============  =====================  ====  =====================================
0x0000          ``ID``                 RO    0x5443_0001
0x0004          ``SIZES``              RO    [7:0] S, [15:8] B, [23:16] F
0x0010          ``START_LO``           RW    start time bits 31:0, reset 0
0x0014          ``START_HI``           RW    [15:0] start time bits 47:32, reset 0
0x0100 + 16g    ``XPORT_DISCARDED``    RO    link words of old frames discarded
0x0104 + 16g    ``XPORT_ABANDONED``    RO    frames dropped with no word written
0x0108 + 16g    ``XPORT_FRAME``        RO    bits 31:0 of the frame last started
0x1000 + 1024p  partition p registers  --    see below
==============  =====================  ====  =====================================

``START_LO`` and ``START_HI`` are written to all four partitions together. The
start time is taken as a timestamp, and its bits below log2 F are ignored but
read back as written. ``XPORT_FRAME`` reads 0 until a frame is started. A
write of ``START_LO`` is held until ``START_HI`` is written, and the 48-bit value
takes effect with the ``START_HI`` write.

Partition registers, at 0x1000 + 1024p + 4w for word w:

======  ====================  ====  ==================================================
Word    Name                  Type  Contents
======  ====================  ====  ==================================================
0 - 39  ``DELAY[s]``          RW    [2:0] delay of stream s in spectra, 0 to B
48      ``ERROR_BURSTS``      RO    bursts dropped by the header checks
49      ``OVERWRITTEN_ROWS``  RO    rows written again for the same frame
50      ``MISSING_ROWS``      RO    rows sent as missing
51      ``STATUS``            RO    [0] locked, [1] reader waiting for ingress data
52      ``START_LO``          RW    start time bits 31:0, held until word 53
53      ``START_HI``          RW    [15:0] start time bits 47:32
======  ====================  ====  ==================================================

A ``DELAY`` write whose 32-bit value is above B stores B (0x109 stores B).
Bytes that ``wstrb`` leaves out count as zero in that value, and a write with
``wstrb[0]`` low leaves ``DELAY`` unchanged. Words from S to 39 read 0 and ignore
writes. Words 40 to 47 and 52 to 255 of a partition's window answer SLVERR:
the partition's start-time words are written only through ``START_LO`` and
``START_HI``. Counters are 32 bits and saturate. The partition counters are cleared
by reset of the ``clk_half`` domain or ``rst_n``, and the ``XPORT_`` registers,
which live on ``clk_core``, by reset of the ``clk_core`` domain or ``rst_n``.
Registers of a domain that is in reset read 0.

Reset of one domain
-------------------

==============  ========================================================  ===================================================
Reset           Logic reset                                               Traffic in flight
==============  ========================================================  ===================================================
``rst_qtr_n``   ingress receivers, egress transmitters                    beats held in those buffers are lost, a burst
                                                                          cut short is dropped and counted, an egress frame
                                                                          loses the beats that were held
``rst_half_n``  alignment, first-stage row state, readers, transposes,    first-stage contents are lost and the ports relock;
                partition registers, AXI4-Lite target, register file      X-ports give up the frames that the partitions no
                                                                          longer send; registers return to their reset values
``rst_core_n``  first-stage SRAM writes, link transmitters and            link words in flight are lost; first-stage rows
                receivers, allocator, crossbar, X-port writers and        written so far are made invalid; each X-port forgets
                readers                                                   its frames and takes the next ones offered
==============  ========================================================  ===================================================

In every case the block returns to full rate without software action, except
that registers cleared by ``rst_half_n`` must be written again. A frame that is
damaged by the reset is sent with its lost parts flagged as missing, or not
sent, or, for the frame on the egress port when the reset comes, cut short:
``rst_qtr_n`` loses at most the beat in the egress port register, and
``rst_core_n`` and ``rst_n`` end the frame that the egress port is sending. The
top's ``clk_core`` logic enters reset at core edge k+2 when either is sampled
low on core edge k.
After ``rst_core_n`` the egress port still sends the beat that it holds when
the ``clk_core`` logic enters reset, and at most one more. ``rst_n`` does the
same, except that its reset of the ``clk_qtr`` domain can also lose the beat in
the egress port register. ``rst_half_n`` touches nothing on the egress path.
The frames after a reset are exact.

Partition ports
---------------

``ingress_port`` has ``clk_core``, ``scan_mode``, ``scan_enable``,
``scan_in[23:0]`` and ``scan_out[23:0]``, the ingress ports above with ``ing_``
in place of ``ing<p>_``, and these.

================  ===  =====  ========  ==========================================
Port              Dir  Width  Clock     Description
================  ===  =====  ========  ==========================================
``clk_half``      in   1      --        from the top's tree
``clk_qtr``       in   1      --        from the top's tree
``rst_core_n``    in   1      clk_core  domain reset from the top, synchronous
``rst_half_n``    in   1      clk_half  domain reset from the top, synchronous
``rst_qtr_n``     in   1      clk_qtr   domain reset from the top, synchronous
``lnk_request``   out  4      clk_core  one request token for group g
``lnk_req_time``  out  48     clk_core  timestamp of the requested word's spectrum
``lnk_grant``     in   4      clk_core  send the next word of group g
``lnk_valid``     out  1      clk_core  link word valid
``lnk_data``      out  128    clk_core  link word
``lnk_group``     out  2      clk_core  X-port of the word
``lnk_pair``      out  3      clk_core  channel pair j in the group
``lnk_block``     out  3      clk_core  antenna block b, streams 8b to 8b+7
``lnk_time``      out  48     clk_core  timestamp of the word's spectrum
``lnk_flags``     out  32     clk_core  4 flag bits for each of the 8 streams
``cfg_valid``     in   1      clk_half  register access
``cfg_write``     in   1      clk_half  1 for a write
``cfg_addr``      in   6      clk_half  register word
``cfg_wdata``     in   32     clk_half  write data
``cfg_rvalid``    out  1      clk_half  read data valid
``cfg_rdata``     out  32     clk_half  read data
================  ===  =====  ========  ==========================================

Link words
~~~~~~~~~~

A link word holds two channels of eight antennas of one spectrum: byte 8k+a
is channel 16g+2j+k of stream 8b+a. ``lnk_flags[4a+3:4a]`` are the flags of
the row of stream 8b+a for that spectrum, with bit 3 set and zero samples if
the row was missing. For each group, the partition sends the words of a frame
in the order spectrum, block, pair, and frames in increasing order. The order
between groups is free.

Requests and grants
~~~~~~~~~~~~~~~~~~~

Every ``lnk_`` output is a register output. The partition announces each word
with a request token before it can be sent:

- At most one bit of ``lnk_request`` is high in a cycle. Bit g high means one
  more word of group g is ready, and ``lnk_req_time`` carries the timestamp of
  that word's spectrum. Tokens of one group are in word order.
- A partition has at most ``REQUEST_CREDITS`` = 8 tokens of each group
  outstanding. A grant of group g returns one.
- At most one bit of ``lnk_grant`` is high in a cycle. When bit g is sampled
  high on core edge k, the partition drives the oldest unsent word of group g
  with ``lnk_valid`` high after core edge k+2, for one cycle.
- The top grants only words that it has a token for.

Configuration bus
~~~~~~~~~~~~~~~~~

When ``cfg_valid`` is sampled high, the partition performs the access. For a
read, ``cfg_rvalid`` is high with ``cfg_rdata`` exactly two ``clk_half``
cycles later, for one cycle. A write returns nothing, and the registers take it
at the edge that samples it, so a ``DELAY[s]`` write applies from the next
first beat of stream s that the header check reads (see `AXI4-Lite`_). The top
issues at most
one access per cycle to each partition, and a write to the start time goes to
all four in the same cycle.
