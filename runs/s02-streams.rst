S02: partition size against STREAMS
===================================

The requirements name STREAMS as the parameter that moves the size most, and
ask for the S that comes nearest 24,000 placed instances a partition. We
synthesized the partition at S = 16, 24 and 40 with ``flow/synth.tcl`` (clock
gating on), the parameter set by ``read_slang -G STREAMS=S`` in a scratch copy
of the script, on the RTL of ``0faf6e2``. S = 32 is run P03.

=====  =========  ======  ===========
S      Instances  Flops   Clock gates
=====  =========  ======  ===========
16     45,191     19,221  345
24     43,611     18,794  281
32     45,860     19,266  345
40     42,980     18,619  249
=====  =========  ======  ===========

The spread is 6%. The row state has 2 x F x S = 256 rows at S = 16 and 32,
the link slots, transposes and ingress buffers are fixed by the 512-bit and
128-bit datapaths, and only the delay table and per-stream state scale with S.
No S comes near 24,000.

We keep S = 32. S = 40 saves 2,900 instances a partition, but the top's flag
tables grow with 4S antennas, and the top is 433 cells under its size bar at
S = 32 (T02). Not run: the top and the bench at S other than 32.
