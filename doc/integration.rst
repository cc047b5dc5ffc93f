Integration notes
=================

Vaasa-DET is delivered as one hard block, ``vaasa_det``, about 495 × 247 µm,
with eight instances of the hard tile ``det_tile`` inside it. Sixteen blocks
carry one 100 MHz carrier's uplink. This page lists what the SoC must provide
and what it receives.

Clock and reset
---------------

core_clk is the only clock, 709 ps in functional operation and 10 ns in scan
shift. Its pin is on the west edge. The block's tree is built from that pin,
so the SoC delivers the clock to the pin only.

rst_n is asynchronous and active low, and it is synchronized inside the
block. Hold it low for at least three core_clk edges. After a reset both
stream sources must restart at the first word of a channel matrix and of an
observation packet, for the same group, as the specification's Resets
section states. The block takes its first word at the sixth edge after
rst_n is seen high.

Ports and budgets
-----------------

=========================  ==========  ==========================  =========================
interface                  edge        outside the block (in/out)  neighbour
=========================  ==========  ==========================  =========================
obs_* (64-bit valid/ready) west        461 ps / 461 ps             fronthaul decompressor
chan_* (64-bit)            north, west 284 ps / 284 ps             channel estimator
                           half
soft_* (48-bit)            east        320 ps / 320 ps             demapper
scan_en, scan_in           west        355 ps in func, 2 ns shift  scan controller
scan_out                   east        355 ps in func, 2 ns shift  scan controller
=========================  ==========  ==========================  =========================

Budgets count from the mean clock arrival at the block's port registers.
obs_ready, chan_ready and soft_valid come straight from registers. The
observation input has a skid buffer of two words, so a source that does not
look at obs_ready in the same cycle loses nothing.

Scan
----

The block has 36 chains. Chains 0 to 31 belong to the tiles (4t to 4t+3 for
tile t) and pass two register stages at each end inside the top, so each of
those chains is four flops longer than the tile's own chain. Chains 32 to
35 hold the top's own flops. The scan flops have only an inverted output, so
every chain inverts its data once per flop.

Power
-----

Supplies are VDD and VSS on M8 and M9 straps, fed by bumps 50 µm apart for
each rail with 16 µm pads. The block's static drop share is 2.5% at the top
and 0.5% inside each tile.

Hand-off views
--------------

The hand-off is the tile's GDS, LEF and Liberty at SS, FF and TT, the top's
GDS and LEF, the top netlist with its constraints for func and shift, SPEF,
and the tile pin order written by the floorplan script. All of them are
built by make from the checkout. At this point the build reaches placement
at both levels and the tile's abstract LEF and Liberty from its placed
database; the routed views, GDS and SPEF follow with routing. The README's
table gives the state of each level.
