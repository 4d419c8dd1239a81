B02: bench bring-up on the first RTL
====================================

B01 ran the eleven runs on the RTL as it stood at 05:30 (before ``7b40ced``):
six passed. The failures were read against the specification:

- ``port_skew``, ``errors``: the partition wrote nothing until a frame start
  after reset or a relock, so a port that starts in round 1 lost its first
  frame. Fixed in the partition's stream alignment.
- ``axi``: a ``DELAY`` write with ``wstrb`` 4'h1 clamped the whole write word.
  Fixed in the register file, which now zeroes disabled bytes.
- ``reset_half``: two egress beats were lost, unflagged, because the X-port's
  core-to-half gearbox was on the clk_half reset. The gearbox was later removed
  (T02).
- ``errors``: the header table and the text of the interface disagreed on a
  round start after a lost round. The interface now relocks on any round start
  without counting it.

B02 (``signoff run --only lock,design,bench``, commit ``c329afa``): 15 of 15
items, all eleven runs pass, ``bench_port_rate_pct`` = 100, 55 s. After the
bench was sharpened (M02) the eleven runs take 16.6 s of simulation together.
