Tondern-CT verification
=======================

We verify the block at its ports against a reference model written from the
specification and the interface document. The model is a Python program that
takes the bursts of each ingress port and the register writes and gives the
frames that each egress port must send, bit for bit, with the counters. A
generator runs it once for each testbench run and writes the stimulus and the
expected frames to ``tests/cases/``. The SystemVerilog testbench plays the
stimulus into ``corner_turn``, checks every egress beat, and reads the
counters back over AXI4-Lite. The partitions are tested where they stand, as
``dut.u_port0`` to ``dut.u_port3``.

Reference model
---------------

``model/corner_turn_model.py`` follows the data path at the level of rows and
frames, with no clock. Each partition applies the header checks, the delays,
the start time and the row state of the first stage, and reads its frames in
block order as soon as the write position allows. A write that meets an unread
row of an older frame first lets the reader read it, so the order of reads and
writes is the one that the hardware must keep. The X-port pairs the partitions'
frames by number, marks a partition gone from every frame below the one that
it offers, and sends a frame once every partition has finished it or is gone.

Samples and burst flags are not stored anywhere. Both the model and the
testbench compute them from port, stream, spectrum and channel with the same
32-bit hash, so a sample that lands in the wrong row, frame or antenna cannot
match. The stimulus file carries one test vector of these functions, and a
run fails if the testbench's own functions disagree with it.

The model also builds egress beats the way the hardware does, through link
words, second-stage addresses and the four-word egress beat.
``model/test_corner_turn_model.py`` holds that path equal to the direct
formula of the interface at S = 16, 24, 32 and 40, checks that the second-stage
addresses fill each SRAM exactly once, and checks the row rules (delays raised
and lowered, lost rounds, short bursts, start time, late ports, flag OR) and
the relock rules (a lock on the port's own sequence with the reader lagging,
relocks back and ahead, rows behind the reader).

Testbench
---------

``corner_turn_tb`` drives ``clk_core`` from the ``+period_ns`` argument, with
edges placed from their count so that the mean period is exact, and
``clk_scan`` at 10 ns. It pulses ``div_sync`` every 64 core cycles at the
phase that the interface gives and keeps its own copy of the divider, from
``div_sync`` alone. All divided-clock ports are driven 0.2 ns after the bench's
own ``clk_qtr`` or ``clk_half`` edge and judged in mid-cycle.

==========================  ==================================================================
File                        Contents
==========================  ==================================================================
``corner_turn_tb_pkg.sv``   record codes, sample and flag functions, file names
``fakeram_256x128.sv``      SRAM model: a write stores the word, a cycle without a read
                            drives a fixed pattern on ``rd_out``
``ingress_driver.sv``       F-engine model that plays one port's program, holding each beat
                            until it is taken and driving junk headers on later beats
``egress_checker.sv``       egress sink with ready control, beat and frame checks
``corner_turn_tb.sv``       clocks, divider reference, resets, AXI4-Lite master, events,
                            phase and reset checks, watchdog, verdict
==========================  ==================================================================

Each run reads ``tests/cases/RUN_stimulus.memh``, with an ingress program for
each port and a list of events, and ``tests/cases/RUN_expected.memh``, with
the frames. An event fires when the first beat of a given burst is taken on a
given port, or before or after the traffic: register writes and reads, a write
and a read offered in the same cycle, repeated counter reads, a domain reset,
a wait of some core cycles, egress stalls (one kind waits, once fired, until
the port has taken a given number of beats of its frame), and the number of
cycles for which the AXI4-Lite master holds ``bready`` and ``rready`` low
after a response. An
event that must finish before a later burst (a delay write ahead of its
stream's next burst) fails the run if it does not.

The egress checker takes every beat and checks the frame order, ``time``,
``first``, the 128 flag bits and the 512 data bits against the model's frame.
Frames that the model marks as possibly damaged by a reset may be absent, and
each of their beats may have rows sent as missing (flag bit 3 set, samples
zero, flag bits 2 to 0 a subset of the model's). Only the resets of
``clk_qtr``, ``clk_core`` and ``rst_n`` may also drop beats from such a frame.
Every other frame must be sent whole and exact, and no other frame may be sent.

The bench also checks, in every run:

- a beat offered on an egress port is held with its sideband until it is taken;
- every ``clk_qtr`` output changes only on the bench's ``clk_qtr`` edge, and
  every AXI4-Lite output only on its ``clk_half`` edge, so a divider that stops
  or slips during ``rst_n`` fails the run;
- ``ing<p>_ready`` is low while a domain reset is held, ``egr<g>_valid`` is
  low while ``clk_qtr`` is in reset, and the AXI4-Lite ready outputs are low
  while ``clk_half`` is in reset, each from six ``clk_qtr`` cycles after the
  reset is asserted;
- after each reset every ingress port takes the beat that it was offered
  within 64 ``clk_qtr`` cycles, and a register read or write that was offered
  during the reset is taken within 12 ``clk_half`` cycles of its release. A
  write must be answered OKAY and read back;
- an AXI4-Lite response stays valid and unchanged while ``bready`` or
  ``rready`` is held low, and is no longer valid in the cycle after it is
  taken;
- a watchdog ends the run when no beat moves for 12 us, or when the run takes
  three times longer than its stimulus at full rate.

A run passes when its last line is ``BENCH PASS``. Errors are printed as
``BENCH ERROR`` lines and the run ends with ``BENCH FAIL``.

Runs
----

There are 12 runs. All use S = 32 (B = 2, F = 4), the size fixed in
``ingress_port``. The first frame of every run is checked against the model,
including its missing rows. Timestamps start at a different frame in each run.
The workload starts six frames below 2^45, so frame numbers and
``XPORT_FRAME`` wrap their low 32 bits, and frames 2^45 - 1 and 2^45, which
an X-port holds together, differ in every bit. ``errors`` runs at frame
numbers with the even bits set up to bit 44 and ``reset_core`` at frame
numbers with the odd bits set up to bit 45, so that every bit of the 46-bit
frame fields is 1 in some run.

==================  ==============================================================  ====================================
Run                 Stimulus                                                        Checks
==================  ==============================================================  ====================================
``workload``        22 frames at full rate on all ports, random delays, sparse      exact frames, counters, no cycle
                    flags, egress always ready                                      without a beat in frames 3 to 20,
                                                                                    ``FIGURE port_rate_pct``
``delays``          28 frames; delays at 0, at B and mixed, raised and lowered by   exact frames, ``OVERWRITTEN_ROWS``,
                    27 writes in mid-traffic; in the last 12 frames egress port 0   ``MISSING_ROWS``
                    is ready every other cycle and port 1 stream 25 is at delay B
``ingress_pause``   59 frames; valid held low 40 to 73 cycles after round 0,        exact frames, counters
                    pauses of 1 to 70 cycles inside bursts, short gaps; every port
                    sends a round 0 again after its reader has read it, and stream
                    9 with a wrong timestamp two and four frames later; port 1
                    stops after round 0 and resumes four frames on; port 0 sends
                    two streams of a round again behind its reader while every
                    egress port stalls for 206 and later 64 cycles
``port_skew``       ``rst_core_n`` before traffic, released on phase 0 of           exact frames, port 2 sent as missing
                    ``clk_qtr``; start time set ahead; port 0 starts two frames     in the first frame, a frame with
                    early, port 1 in round 1, port 2 one frame late; every          every port gone, skipped frames
                    F-engine jumps to the complement of its frame number; later     never sent, counters, no cycle
                    every port but port 2 jumps four frames ahead; after a rest     without a beat in frames 8 to 23 of
                    all four send the same 24 frames, starting 0, 100, 200 and      the offset part,
                    300 cycles apart; then port 2 runs alone for four frames while  ``FIGURE port_rate_pct``
                    egress ports 1 and 2 stall together for 400 cycles
``egress_stall``    54 frames, flags change every burst; stalls of 450, 350 and     exact frames, counters
                    200 cycles, three pauses of 25 cycles, random ready; then
                    every egress port stalls for four frames while port 2 drops
                    two bursts and relocks on its own sequence and port 1 loses a
                    round; then every egress port stalls for 1,200 cycles while
                    ports 1 to 3 drop two frames each and relock four frames
                    ahead of their readers; then each egress port in turn
                    stalls for 300 cycles with its reader on the last beat of
                    a frame's first SRAM
``reset_qtr``       ``rst_qtr_n`` twice in mid-traffic, once with egress stalled;   recovery to exact frames, every
                    then for 8 core cycles with every F-engine at rest and a first  frame around the pulse at rest exact
                    beat offered in the cycle before the reset acts
``reset_half``      ``rst_half_n`` in full traffic; again with a partial frame      register reset, recovery, no frame
                    held and a new start time six frames ahead; then for 4 core     between the partial one and the new
                    cycles with a ``DELAY`` write offered during it                 start, the write read back and
                                                                                    applied
``reset_core``      ``rst_core_n`` twice in mid-traffic, then once while port 1     recovery to exact frames,
                    has stopped for five frames at a frame boundary                 ``XPORT_DISCARDED``, ``XPORT_FRAME``
``reset_phase``     ``rst_core_n`` four times, 0, 1, 2 and 3 core cycles after a    the frame after each pulse exact;
                    ``clk_qtr`` edge, then ``rst_n`` 1 core cycle after one;        the frame of each pulse at rest
                    ``rst_core_n`` twice more with every F-engine at rest in round  exact, with the rows written before
                    0, ending on either phase of ``clk_half``, once for 3 core      it sent as missing; every row after
                    cycles in traffic, and 20 times for 2 core cycles in traffic    a short pulse its own or missing
``reset_all``       three streams above S on every port before the first lock,      clock phase, register reset, the
                    then ``rst_n`` in mid-traffic with a read of port 2's           read taken once the target and the
                    ``ERROR_BURSTS`` offered during it, ``div_sync`` running; then  partitions leave reset and returning
                    ``rst_n`` for 8 core cycles with a ``DELAY`` write offered      0, the write read back and applied,
                    during it                                                       recovery
``axi``             each reset for 8 core cycles or more before traffic, released   the edge at which each ready rises,
                    at each phase of ``clk_qtr``; register map, ``wstrb``,          responses and values, counters
                    unmapped and read-only addresses, write data offered before
                    its address and the other way round, a write and a read of one
                    register in one cycle, responses held by ``bready`` and
                    ``rready``, ``DELAY`` writes of 8 and 256, counters read
                    during traffic, one wrong burst on each port, a start time
                    with bit 15 set whose low word waits across delay writes
``errors``          4100 one-beat bursts of streams above S before the first lock,  exact frames, ``ERROR_BURSTS``,
                    then two frames of one-beat bursts in stream order; wrong       ``MISSING_ROWS``,
                    stream, wrong timestamp, stream above S, short bursts, long     ``OVERWRITTEN_ROWS``
                    bursts of 3 and 7 beats, lost rounds on two ports, a two-frame
                    outage on port 3 that resumes in mid-round; one-beat bursts
                    over rows written for the same frame after a lowered delay; a
                    row that was read left unwritten until its tag comes back;
                    after a gap, a round start with bit 21 of its time set on port
                    1 and bit 24 cleared on port 2; port 1 going back two frames
                    behind a frame that its reader has begun
==================  ==============================================================  ====================================

Each run ends with a note of how many cycles every ingress port waited on
``ready``, so that a stall can be seen to reach the F-engines.

Several directed parts deserve a note:

- ``axi`` writes ``START_LO`` with ``wstrb`` 4'b1011 and the data offered three
  cycles ahead of the address, and reads back that byte 2 kept its old value.
  It also offers an address ahead of its data. The interface lets the two
  write channels arrive in any order, so a target that holds the strobes
  badly while it waits for the address shows up here.
- Before its traffic ``axi`` writes ``START_LO`` for frame 13001, whose bit 15
  is set, then a ``DELAY`` word of every partition, and only then
  ``START_HI``. Each partition must hold its whole low word across the other
  write, and frame 13000 must be discarded below the start time. The partition
  start-time words cannot be read back, so this is the only place where a
  held bit that is lost shows.
- In ``errors`` every port first sends 4100 one-beat bursts of a stream above
  S, so ``ERROR_BURSTS`` passes 4096 and its bit 12 is read as 1. Port 3 then
  sends eight one-beat bursts over rows that the stream's previous burst wrote
  for the same frame, after its delay was lowered from B to 0 or 1. They cover
  every slot of both frame parities. Each of those rows must read as missing
  and count one overwrite. Port 0 has three, at ring positions 6, 5 and 3
  (streams 12, 13 and 17), and ports 1 and 2 one each.
- Also in ``errors``, stream 4 of port 0 runs at delay 1 and sends one-beat
  bursts in round 1 of frames 14 and 16. The row of slot 0 that the reader
  read in frame 13 is then not written again in frames 15 and 17, and frame
  17 reads it with the tag of frame 13. A row that the reader did not clear
  would be sent there as data, and it must be missing.
- After those bursts every port of ``errors`` opens its traffic with two frames
  of one-beat bursts in stream order, one beat every second ``clk_qtr`` cycle.
  The first one locks the port and starts its reader, and each later one is
  counted as short and relocks the port on its successor. The write position
  therefore moves only through relocks, and the reader must follow it and
  send both frames as missing rows, 256 ``MISSING_ROWS`` on each port. A
  port that left its position invalid until the first commit would find its
  reader more than a frame behind at the first full burst, skip both frames
  and count none of them.
- ``reset_phase`` has two pulses of ``rst_core_n`` with the block at
  rest. Every F-engine stops after stream 5 of round 0 of a frame for 600
  ``clk_qtr`` cycles, so no reader may start that frame, and the pulse comes
  1400 or 1401 core cycles later, once the frames before it have left the
  egress ports. Nothing is in flight, so the interface fixes the outcome: the
  rows of streams 0 to 5 written before the pulse are lost, and the frame goes
  out whole with those rows sent as missing. The two pulses end on the two
  phases of ``clk_half``. A partition whose ``clk_half`` logic takes the
  ``clk_core`` reset late on one phase still clears its rows on the other, so
  only the pair shows it. The run ends with 20 pulses of 2 core cycles in
  traffic, each asserted in the last core cycle before a ``clk_qtr`` edge that
  takes a first beat, at streams and rounds that move the reader's block
  against the pulse. A row read after such a pulse must hold its own samples
  or be sent as missing.
- ``reset_qtr`` ends with a pulse of 8 core cycles while every F-engine rests
  after stream 5, timed so that the first beat of stream 6 is offered in the
  cycle before the reset acts in the partitions. Nothing is held in the block,
  so that beat must wait for the reset to end and every frame must be exact.
- ``reset_half`` and ``reset_all`` end with a pulse at the interface's minimum
  (4 and 8 core cycles) with a ``DELAY`` write offered during it. The write
  must be taken after the reset, answered OKAY and read back, and the
  stream's bursts from the next frame on must use the new delay.
- ``axi`` opens with each of the four resets held for at least 8 core cycles
  and released at each of the four phases of ``clk_qtr``, with the ports idle.
  Each ``ing<p>_ready``, port by port, and the AXI4-Lite readies must rise on
  exactly the core edge given in *Integration notes* (Resets), and a ready
  that the reset leaves high must stay high.
- The last 12 frames of ``delays`` have egress port 0 ready every other cycle,
  so the writers wait two frames ahead of the readers, and port 1 stream 25,
  in the last block of a frame, at delay B. Its write to the last slot then
  waits on a row of that block alone, which must be read first.
- In ``ingress_pause`` every port pauses 900 cycles inside a frame, until its
  reader has read round 0, and then sends round 0 again, which lies behind the
  reader. Two and four frames later stream 9 carries a timestamp 7 too high,
  stream 10 is dropped while unlocked and stream 11 relocks. The resent rows
  must not come back as data four frames later, where those rows are not
  written. Port 1 then stops after round 0 of a frame and resumes four frames
  on, where its relock finds rows of the frame being read under the same tag,
  which the restart clears before the relock burst writes. ``OVERWRITTEN_ROWS``
  must not count them.
- The last part of ``egress_stall`` stalls every egress port for four frames,
  so the writers run two frames ahead of the readers. In round 0 of a frame
  port 2 stream 3 carries a wrong timestamp, stream 4 is dropped while
  unlocked and stream 5 relocks on the port's own sequence, and port 1 loses
  round 1 of the same frame. Only the rows of the dropped bursts and of the
  lost round may be missing.
- It ends with every egress port stalled for 1,200 ``clk_qtr`` cycles while
  ports 1, 2 and 3 send every burst of two frames with a timestamp 7 or 9 too
  high, starting one frame apart, and relock on the expected header four
  frames ahead of their readers. The writes of that frame share their tag with
  the unread rows of the frame being read and must wait for the reader.
- After that, each egress port in turn, two frames apart, stalls for 300
  ``clk_qtr`` cycles from the edge after it has taken beat 60 of a frame. The
  egress output register then holds beat 61 and the reader's beat register
  beat 62, so the reader issues beat 63, the last of the frame's first SRAM,
  finds no room and reads it again on every ``clk_qtr`` cycle of the stall.
  The other X-ports run on, so the stalled one's writer finishes the next
  frame and waits with frame n + 2 for the half being read. Its first SRAM
  stays closed to that frame until beat 63 is in the beat register: a write
  there during the stall takes the SRAM's port from the repeated read, and
  beat 63 leaves with other samples. The bench starts each stall from the
  port's count of beats in the frame (``EVENT_EGRESS_STALL_AT``) and fails
  the run if a stall never starts. Which beat the reader is on depends on
  the two registers between it and the port, so a change there moves the
  stall off that beat; the run still passes then, but no longer reaches it.
- ``errors`` ends with a corrupted round start after a gap in which the
  readers finish: bit 21 of the timestamp set on port 1 and bit 24 cleared on
  port 2. The port relocks on it, drops stream 1 and relocks on stream 2, and
  the reader must end at the frame of that lock point. On port 1 the bad burst
  and the dropped one have a single beat each, so the second relock comes
  before the reader has taken the first jump.
- ``ingress_pause`` ends with two retirements of port 0 that meet a row
  update on the same edge. Every egress port stalls for 206 ``clk_qtr``
  cycles from round 0 of an even frame f, which holds the readers back. Port
  0 pauses 40 cycles after round 0 of f, so that its reader has read the
  rows of that round, and then sends streams 2 and 11 of the round again,
  each behind a repeated header of the stream before it. Those rows were read
  and cleared, so no overwrite is counted, and they stay valid behind the
  reader. The
  reader retires f on the edge at which stream 30, at delay 1, commits slot 0
  of frame f + 2 from round 1 of f + 1. Stream 11 is dropped in round 0 of
  f + 2 and written in f + 4, where a row (0, 11) that the retirement missed
  would count an overwrite. A second stall of 64 cycles, from round 0 of
  f + 3, lets the writer run two frames ahead, and the reader retires f + 2 on
  the edge at which stream 30 commits slot 2 of f + 4. That row held the tag
  of f + 2 and must be kept. Both edges depend on the stall lengths, so a
  change to the pipeline between the reader and the egress ports can move
  them; the run still passes then, but no longer reaches them.
- In ``reset_core`` port 1 stops at the start of frame n for five frames. The
  other ports run on until both halves of every X-port hold frames n and n+1
  waiting for port 1 and their readers hold frame n+2. ``rst_core_n`` is then
  pulsed. By the frame rules each X-port forgets its frames and takes n+2
  from the other ports, so when port 1 resumes, all of its words of frames n
  and n+1 reach the X-ports after n+2 was started and are discarded. Each
  ``XPORT_DISCARDED`` must read exactly 2 x S x F (256) at the end. Frames n
  to n+3 may be damaged or absent, since the reset also loses the rows of
  n+3 written so far, and every frame from n+4 on must be exact.
- ``port_skew`` has two jumps. First every F-engine stops after round 0 of
  frame f and, after 256 ``clk_qtr`` cycles, goes on at the frame whose number
  is the complement of f in 46 bits. The pause lets each reader read all that
  was written, so each port relocks far ahead of a reader that waits in frame
  f. Frame f must go out with all antennas zero and flagged 4'b1000, no frame
  between f and the new one may be sent, and the two halves of every X-port
  then hold frame numbers that differ in every bit. With a pause of 160 cycles
  or less the relock meets a reader in mid-block, and the rows that it reads
  after the relock are sent and counted as missing, which the model cannot
  follow. Later ports 0, 1 and 3 stop after round 0 of frame g and go on at
  g+4 after 512 cycles, while port 2 runs on. Port 2's frame g+2 and the other
  ports' frame g+4 then wait together for the same half of each X-port, and
  g+2, the older, must take it first, so that frames g to g+3 go out with
  port 2's data alone. After a rest the four F-engines send the same 24
  frames, starting 0, 100, 200 and 300 ``clk_qtr`` cycles apart. The early
  ports are held back for about four frames, until the late one paces them.
- ``port_skew`` ends with port 2 running alone: ports 0, 1 and 3 stop after
  round 0 of a frame and go on four frames later, and egress ports 1 and 2
  stall together for 400 cycles meanwhile. Port 2's words then wait at X-ports
  1 and 2 only, and when both readers move on in the same core cycle,
  partition 2 becomes eligible at both X-ports at once, with no other
  partition eligible at them. The allocator's leading diagonal keeps the phase against
  ``clk_qtr`` that the reset before traffic gives it, and with the release on
  phase 0 that cycle leads with diagonal 2, where the two requests meet in
  the last two steps of the wavefront. Partition 2 must be matched to one
  X-port only. The case depends on that phase and on the stall, so a change
  to the reset pipeline or to the X-port reader can move the cycle away.
- At the end of ``errors`` port 1 stops after round 0 of frame g + 2 (g odd)
  until its reader has read all that was written, which includes the first
  half of frame g + 2. It then goes back to round 1 of frame g, where a wrong
  header on stream 3 lets stream 5 relock. The reader cannot go back to a
  frame that it has handed to the link, so it jumps to g + 3 and retires the
  tags of g to g + 2, and the rows that the relock wrote before the jump must
  go with them. Round 1 of g + 4 is then lost, so a row of the relock that
  stayed valid (stream 5, at delay 0) would be read as data under its
  returning tag. The port pauses first so that the relock does not meet the
  reader in mid-block.
- Every other run pulses ``rst_core_n`` and ``rst_n`` on a ``clk_qtr`` edge.
  ``reset_phase`` pulses ``rst_core_n`` 0, 1, 2 and 3 core cycles after that
  edge and ``rst_n`` 1 core cycle after it. The egress frame in progress may
  be cut short after one more beat, and the frame of the pulse may lose rows,
  but every beat that is sent must be a beat of the model's frame with at most
  its rows flagged as missing.

The workload measures each port from the first beat of frame 3 to the first
beat of frame 20 of the run, counted from its first frame, and prints the
smallest rate of the eight ports, in percent, truncated to three decimals.
``port_skew`` measures frames 8 to 23 of its offset part in the same way,
after the early ports have been held back. In both runs every ``clk_qtr``
cycle with ``egr<g>_ready`` high between the first beats of the first and the
last measured frame must carry a beat, and each one without is a bench error.

Review coverage
---------------

=======  =============================================================  =======================================
Finding  What the bench does                                            Run
=======  =============================================================  =======================================
R1       full rate on every port for 17 frames; a second-stage write    ``workload``, ``egress_stall``
         on an unread word shows up as a wrong egress sample
R2       valid held low 40 to 73 cycles after round 0, delays 0 on      ``ingress_pause``
         ports 0 and 2
R3       delays raised and lowered in mid-traffic; first frame with     ``delays``, every run
         delays checked
R4       ports whose first frames are a frame apart; ``rst_n``          ``port_skew``, ``reset_all``,
         released in round 1 of a frame; a port that locks two          ``errors``, ``reset_core``
         frames ahead of its reader; a port two frames behind the
         others when the X-ports restart, whose old words are
         discarded and counted; three ports four frames ahead of
         the fourth
R5       each reset alone with an access in its first cycle             ``reset_*``
R9       egress bytes against the model                                 every run
R10      full rate, with the F-engines aligned and offset in time       ``workload``, ``port_skew``
=======  =============================================================  =======================================

R6, R7 and R8 are physical and are not covered by simulation.

The second review asked for five directed cases:

- Second-stage read and write in one SRAM after a stall: egress port 0 is
  stalled for 450 ``clk_qtr`` cycles, long enough for both halves to fill and
  the partitions to wait with frame f+2, then released (``egress_stall``).
- ``rst_n`` with ``div_sync`` keeping the phase: the phase check runs through
  the whole of ``reset_all``.
- A partial frame held in the X-ports when ``rst_half_n`` alone is pulsed, then
  a start time six frames ahead: the partial frame may be sent flagged or not
  at all, no frame may be sent until the new start, and the frames from the
  start on must be exact (``reset_half``).
- Frame f+2 overwriting the frame number or flags of frame f: three egress
  pauses of 25 ``clk_qtr`` cycles (100 core cycles) on port 1 while the flags
  change every burst (``egress_stall``).
- One round lost upstream: round 1 of a frame on port 2 and round 0 of a frame
  on port 1 are never sent; only their rows may be missing, and every later
  burst must be written (``errors``).

Rules the model settles
-----------------------

Where the documents leave a choice, the model takes the one below, and the
expected files follow it.

- A header that differs from the expected one but is a round start (stream 0,
  timestamp a multiple of B) relocks the port at once and is written without
  a count. This is what makes a lost round cost that round only.
- While a port is unlocked, a burst that is not a lock point is dropped and not
  counted. A stream of S or above is always counted.
- A long burst writes and commits its first B beats; the extra beats are
  dropped, the burst is counted once and the port unlocks.
- A dropped burst moves the write position to the key that was expected, never
  to its own header.
- The reader starts at the output frame of the first written burst, which
  may be a short one, since its header was checked and its first beat written.
- A write never waits for a row of a frame older than the one being read, and
  a beat for such a frame is not written.
- After a frame number has been skipped by every partition, an X-port never
  sends it.
- The egress flags of an antenna are the OR of the flags of the rows that are
  read, so a row that was overwritten gives only its last burst's flags.
- The port keeps its expected header while it is unlocked. Every dropped
  burst after the first lock since reset moves the expectation and the write
  position on by one burst, whether the port is locked or not, as the
  interface's rule for dropped bursts reads. Before the first lock a dropped
  burst moves nothing. A long run of dropped bursts after a lock therefore
  lets the reader send the frames that it passes as missing rows, at the rate
  at which the bursts arrive.
- ``OVERWRITTEN_ROWS`` counts a beat written over a row that is valid for the
  same frame when the beat is written, even when its burst then turns out
  short and the row is read as missing.
- A ``DELAY`` write stores B when the whole written value is above B, so 8 and
  256 both store B.

Running
-------

.. code-block:: sh

   python3 model/test_corner_turn_model.py
   python3 model/make_cases.py --summary
   make bench

``make_cases.py`` rewrites every file in ``tests/cases/``. The runs are listed
with their arguments in the ``bench`` entry of ``designs/corner_turn.json``.

Limits
------

- The bench sees the ports only. A second-stage write on an unread word, or a
  reader that overtakes the writer, is found only through the data it spoils.
  The link between the partitions and the top is not seen, so the limit of
  ``REQUEST_CREDITS`` tokens of a group is not checked. A partition that
  ignored it would have at most 16 tokens of a group outstanding, as many as
  its two slots of eight words, and nothing goes wrong at the ports.
- A damaged frame around a reset in traffic is checked for its form (flagged
  rows, zero samples, beats in order) and not for which rows the reset had to
  lose. Only the two pulses at rest in ``reset_phase`` and the one in
  ``reset_qtr`` fix the outcome exactly. The counters are checked in
  ``reset_core`` only, after its last pulse.
- Whether a counter that counts in the cycle of its read returns the old value
  is not checked exactly. Counters are read repeatedly during traffic and must
  never fall.
- ``STATUS`` is checked for the locked bit at the end of a run only.
- Only S = 32 is simulated. The model and its unit checks cover the other sizes.
- The row state is exercised for overwrites by short bursts on a few rows of
  each port, not on all 256 rows, for a row that the reader must clear on one
  row of port 0, for rows written behind the reader on streams 9 and 10 of
  every port, and for rows retired by a jump on streams 5 and 6 of port 1. A
  commit that meets the retirement of the row's old tag on the same edge is
  reached on a few rows only, most of them on streams 13 and 14, and on rows
  (0, 30) and (2, 30) of port 0 in ``ingress_pause``. A row left valid behind
  the reader meets such an edge on row (0, 11) of port 0 alone.
- The steady rate with offset F-engines is measured for one set of offsets
  (0, 100, 200 and 300 ``clk_qtr`` cycles).
- Clock-gate enables that only save power, and the partition's check that a
  grant has a word, change nothing at the ports while the top keeps the link
  rules. The bench cannot see them (see the partition's own draw below).
- In a zero-delay simulation a register clocked on the wrong edge of
  ``clk_half`` can capture the same data as on the right edge, so such a fault
  in a clock gate is left to the timing checks. The gate-level runs have no
  delays either and do not find it.
- A relock that meets the reader in mid-block is not run, because the model
  cannot tell which rows the reader reads after the relock. The reader's wait
  for a block in progress before it jumps is therefore not exercised.
- The frame rules let a partition's newer frame take a half while the others
  are still sending the frame before their older one, which that X-port then
  discards alone. In ``port_skew`` the leading ports pause for 512 cycles, so
  that both frames wait for the half together. The race is run with port 2
  lagging only, so a fault in the frame compare of another pair of partitions
  is not found.
- A timestamp that goes back to a frame below the one being read is run once,
  in ``errors``, with the reader at rest. The resent round of
  ``ingress_pause`` goes back within the frame being read only.
- The allocator's double request of one partition is reached in one cycle of
  one run. Pairs of other diagonals and partitions are not aimed at.
- Counters are never driven to saturation, which needs 2^32 counts.
- ``scan_mode`` is 0 in every run, so the scan clock muxes are not simulated.

Mutants
-------

The top's draw on the current RTL, with the current bench, catches 27 of the
30 mutants drawn over all modules and 18 of the 20 in control logic (bars 26
and 14; M10). Before the stalls at the SRAM boundary of ``egress_stall`` it
caught 17 of the 20 (M09). With the bench before the lone-partition part of ``port_skew`` and
the relock back of ``errors`` the same draw gave 26 and 16. Those two parts
were written for two of its survivors:

- ``allocator.sv`` line 46, the partition-free update after pair (2, 2) of
  the lead-2 wavefront inverted, fails ``port_skew``: partition 2 is matched
  at X-ports 1 and 2 in one cycle and two egress frames carry a wrong
  antenna;
- ``stream_align.sv``, the retirement of row (7, 5) of port 1 stuck off,
  fails ``errors``: that row comes back as data in frame g + 4.

The stalls at the SRAM boundary, written for a planted fault (see below),
also catch a third survivor:

- ``link_tx.sv`` line 112, the credit check of a token stuck at 1 (port 0),
  so the partition announces words without credits. It fails
  ``egress_stall``: beats 116, 120 and 124 of frame 3053 on egress port 1
  carry other samples for antennas 0.24 to 0.31.

Five stand. We see no port-level check for four of them, and one is open.

- ``clock_gate.sv``, ``clk_in`` inverted in ``clk_in & enable_latched`` of a
  row gate in a transpose. The row register then loads on the falling edge of
  ``clk_half`` in the middle of its cycle. The first-stage read data that it
  takes changes only on those edges, and the divided clocks come from a
  ``clk_core`` register, so in a zero-delay simulation the inverted edge comes
  after the new row has landed. The register holds the same row as with the
  true edge, and no port differs.
- ``ingress_port.sv`` line 111, ``core_running`` inverted (port 1). The
  register holds on the core edges that are ``clk_half`` edges, and its
  inverted output is fed back, so it toggles on those edges. In a zero-delay
  simulation ``core_running_half`` samples it after the shared edge, when it
  holds the value loaded on the edge before, exactly as without the mutant.
  In silicon it would sample the inverted value and hold the port's reader
  in reset. Only a simulation with clock-to-output delays can show it.
- ``frame_reader.sv``, reset value of ``stop_request`` inverted. After each
  reset the reader makes one jump of its own. It is applied four ``clk_half``
  edges after release while the reader is stopped, and every register that it
  sets is set again by the start that the first written burst requests. That
  start cannot come before the jump is applied. ``ing_ready`` waits for two
  ``clk_qtr`` registers to see the ``clk_half`` logic out of reset, so the
  first beat is taken at least three ``clk_qtr`` edges (six ``clk_half``
  edges) after release, and the header check and the start request follow it.
  The retirement that the jump may give finds every row cleared by the same
  reset. While the reader is stopped its frame is not compared with anything,
  so nothing at the ports changes.
- ``corner_turn.sv`` line 480, ``writer_busy | reader_busy`` stuck at 1 in
  the enable of X-port 1's ``clk_core`` gate. The gate then never closes, and
  the slice's registers load in cycles in which the writer and reader have
  nothing to do. We expect every such register to reload what it holds, as
  the gate enable is meant only to save power, but this has been read, not
  proved, and the proof did not finish.
- ``stream_align.sv`` line 579, ``update_pending`` stuck at 0 where the
  retirement of row (1, 22) of port 3 is chosen between the row's old tag and
  the tag of an update. It shows only when the last beat of a burst commits
  to that row on the edge at which the reader retires the row's old tag, so
  the row is left invalid and read as missing. The runs reach that edge on a
  few rows, most of them on streams 13 and 14, and a stimulus that moves it to
  stream 22 of port 3 has not been found.

In an earlier draw a stuck ``lock_event`` in the position-valid update of
``stream_align.sv`` was caught by ``errors`` (``MISSING_ROWS`` and egress
rows).

Planted faults
--------------

The top's sign-off configuration plants each one-line fault below in a copy
of the project (``[[fault]]`` in ``signoff/corner_turn.toml``, the patch in
``tests/cases/``), and the named run must fail on it while it passes on the
clean copy. ``make ci`` runs this check.

- ``xport_reader.sv``, ``reader_second`` chosen from the last issued beat
  only when a beat is both in flight and repeated (``&`` for ``|``). The
  writer then sees the reader in the second SRAM while the last beat of the
  first is read again, and writes frame n + 2 there. Before the stalls at the
  SRAM boundary of ``egress_stall`` every run passed on it; with them
  ``egress_stall`` fails with beat 63 of frames 3043, 3045, 3047 and 3049
  wrong on egress ports 0 to 3 (M10).

Failures found
--------------

``reset_phase`` first failed on the RTL. When ``rst_core_n`` or ``rst_n`` was
asserted 1 core cycle after a ``clk_qtr`` edge, every egress port sent one more
beat of the frame being read in which word 3 (antennas 24 to 31 of its 32)
still held the samples of the beat before, unflagged. The reset cleared the
X-port reader's read pipeline before the last two words of the beat already
in the beat register had landed. The reader now lets that read finish, and the
run passes (review finding R18).

The partition's own draw
------------------------

The partition's sign-off configuration draws its own 30 mutants over the
partition's modules and 20 more in control logic, and tests them through the
top's bench in ``dut.u_port0``. On the current RTL with the current bench it
catches 26 of the 30 and 18 of the 20 (bars 26 and 14).

The last part of ``ingress_pause`` (see the directed parts above) is the only
check that catches three of them:

- ``stream_align.sv`` line 579, bit 4 of the stream constant inverted in the
  update compare that chooses the tag by which row (2, 30) is retired. When
  the last beat of stream 30 commits that row on the edge of a retirement,
  the row is judged by its old tag and lost, and 33 egress beats of frame
  f + 4 carry zero samples for antenna 30 of port 0;
- the same stream compare stuck at 1 for row (0, 11), which then takes the
  tag of any update at ring position 0. The late row of frame f stays valid,
  and the write of frame f + 4 counts an overwrite (``OVERWRITTEN_ROWS`` of
  port 0 reads 3 against 2);
- line 587, the reader's clear of row (0, 2) stuck off (control draw). The
  resent row then counts an overwrite.

Every other mutant of the draw fails some run. Among them, the earlier parts
of ``ingress_pause`` catch bit 2 of the ``skip_tags`` register (its first
rewind) and the update used as the condition of a clear.

Six stand. We see no port-level check for them, and none was proved
equivalent by the command, whose proofs did not finish.

- ``link_tx.sv`` line 153, bit 1 of a group index inverted in
  ``occupancy_stale``. The term only keeps the link clock gate open while the
  occupancy register is behind, and ``slots_busy`` holds the gate open
  whenever any slot is full. With every slot empty both reads give 0, so the
  gate enable is the same in every state.
- ``frame_reader.sv`` line 218, ``row_write[0]`` stuck at 0 in the gate
  enable. Row 1 of a block is issued on the edge after row 0, and a
  ``clk_core`` reset clears the row stages and ``row_write`` together, so
  ``stage2_valid`` is high in every cycle in which ``row_write[0]`` is. The
  enable does not change.
- ``link_tx.sv`` line 78, the slot check of ``send_word`` stuck at 1. It
  differs only for a grant that finds the slot empty. The top grants only
  words that it has a token for, a token keeps its slot full until its word
  is sent, and the top's ``clk_core`` logic enters reset with the partition's
  reset input and leaves it on the edge at which the partition's logic does,
  so no grant outlives its token across a reset either.
- ``frame_reader.sv`` line 194, bit 0 of ``skip_tags_next`` inverted in its
  fourth stage. It differs only at a jump of four or more frames from a start
  frame with tag 1, where tag 0 would not be retired. The valid rows at a jump
  are those written since the reset or restart that led to it, since both
  clear the row state, and the jump follows its last request within three
  ``clk_half`` edges and a block in progress. Those rows lie in the start
  frame and the one after it, so none has tag 0.
- ``link_tx.sv`` line 68, ``~write_slot`` inverted in ``capture`` (control
  draw). The block is taken on the ``clk_half`` edge instead of the edge
  between, so the link words leave one core cycle later. In a zero-delay
  simulation the registers that change on that edge are still read with
  their old values, so the slots take the same data. In silicon this is a
  hold race with the transposes, left to the timing checks.
- ``stream_align.sv`` line 579, the ring compare stuck at 1 in the update
  compare for row (2, 17) (control draw). The row then takes the tag of any
  update of stream 17. This differs only when such an update meets a
  retirement on the same edge while row (2, 17) is valid under a tag on the
  other side of it, for example a burst of stream 17 sent again into slot 2
  of an even frame after the reader has read that row. No run reaches that
  edge. The resent bursts of the last part of ``ingress_pause`` lie in slots
  0 and 1, and the part has to resend before the stall sets the reader back,
  because the model reads each frame as soon as the write position allows
  and would judge a relock behind a lagging reader against another frame
  than the RTL does.

Survivors of the earlier draws that the start-time, overwrite and read-clear
parts above were written for:

- ``port_registers.sv`` line 83, ``start_low[15]`` stuck at 0 when another
  word is written, fails ``axi``;
- in the row-state update of ``stream_align.sv``,
  ``update_ring == POS_BITS'(p)`` stuck at 0, and its twin in the control
  draw, leave row (5, 13) or (3, 17) valid under a one-beat burst, and fail
  ``errors``;
- in the same update, the reader's clear of row (4, 4) lost fails ``errors``
  in frame 17.

In an earlier draw ``link_tx.sv`` line 152, ``slots_busy`` stuck at 1,
stood as well. It leaves the link clock ungated, and every register of the
group state then loads what it holds, except ``grant_q``, which would take a
grant that came while the partition is idle. The grant rule above excludes
that.

On the earlier RTL, with each of the four gate and grant mutants applied by
hand to a copy of the RTL, every egress beat and ``ing_ready`` of
``workload``, ``egress_stall``, ``reset_core`` and ``reset_phase`` was the
same as without it, cycle by cycle. With the capture mutant the beats were
the same, some one ``clk_qtr`` cycle later, and in ``reset_core`` two beats of
frames cut short by a reset were not sent, which the interface allows.
