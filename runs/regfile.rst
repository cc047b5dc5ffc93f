Full register-file read ports
=============================

Release 1.0 built the tile's lane read ports at L = 2 and 4 as 16-to-1 and
8-to-1 muxes over the entries of the lane's own layers (k mod L = l). The
architecture fixes every read port as a 32-to-1 tree, and the tile's
outline had been set for that wiring. Lane port 1 at L = 4, addressed with
entry 4, returned entry 5. The bench never showed it, because the sequencer
keeps each lane's addresses in its own class and the ``lane_read``
assertion was disarmed outside that class. Release 1.1 restores the full
trees and lays the tile and the top out again around them.

RTL and synthesis
-----------------

Each lane port now reads ``entry[lane_address[l]]`` at every L, as the
denoiser and drain ports already did. The sequencer is unchanged, so at
L = 4 the two low bits of each lane's address are still constants. Flat
synthesis carried those constants into the register file and cut the trees
back to 8-to-1 on its own: the first synthesis of the new RTL gave the
register file 1,732 cells, one more than before. Synthesis now keeps the
register file sealed (``TILE_SEALED`` in the Makefile), so no constant
crosses its ports.

=========================  ===========  ===========
synthesized cells          release 1.0  release 1.1
=========================  ===========  ===========
register file              1,731        4,105
tile                       28,599       30,620
sequencer flops            95           126
=========================  ===========  ===========

The sequencer keeps 31 more flops because the sealed ports now read
``multiply_control`` bits that synthesis had dropped as unread.

The function at the tile's ports did not change. ``tests/run_rtl_equiv
9800005`` proves the new RTL of ``det_tile`` equal to the release 1.0
netlist, and the top's RTL equal with an identical netlist. The lane ports'
new reach is covered by ``tests/run_regfile``, a unit-level run of the
register file that gives every port random addresses over all 32 entries,
and by ``lane_read``, which now holds for every address (the verification
plan, Register file).

Outline
-------

The first layout at the release 1.0 outline (110.16 × 77.76 µm core) routed
with no violation but filled 65% of the core. Its routed cell area,
5,578 µm², over 64% asks for 8,716 µm² of core. On the 0.432 × 2.16 µm grid
that keeps mirrored copies on track, the two nearest outlines at about
1.4 : 1 are 112.32 × 77.76 µm (1.44) and 109.296 × 79.92 µm (1.37), both
8,735 µm². We took the second, 296 rows of 2,024 sites. The die is
111.456 × 82.08 µm, 9,148.3 µm² against release 1.0's 8,976.6 µm², and
the top follows at 491.824 × 251.16 µm (123,526.5 µm² against 122,254.9).
Both die-area goals stood in ``signoff/pending`` with that reason until the
specification took these outlines (``runs/release-1.1.rst``).

Placement of the register file
------------------------------

The six read trees fan 32 entries × 24 bits into four lanes, the denoiser
and the drain, so each entry flop drives six tree leaves and every tree
ends 24 bits wide at its reader. Unguided, the placer puts the file in one
block on the north side of the tile, away from the pin edge, with the
lanes, the denoiser and the accumulators around its other three sides. We
judged each placement at global route by the router's own figures and by
``make congestion-det_tile``, which counts the nets whose guides cover each
gcell against the tracks that cross it, over the die and over the gcells
that hold register-file cells. Its capacity leaves out the supply rails and
straps, so its percentages compare these layouts with one another and are
not the router's.

========================  ==========  ========  ==========  ==========  =========  =========
layout                    first       router's  die over    register    register   routed
                          route       tightest  100%        file, all   file,      wire
                          overflow              (router)    layers      worst      (mm)
                          (tracks)                                      gcell
========================  ==========  ========  ==========  ==========  =========  =========
release 1.0, 8-to-1       272         96%       0.0%        44.9%       87%        149.4
full trees, old outline   653         113%      0.9%        59.1%       119%       n/a
full trees, new outline   300         108%      0.6%        55.1%       116%       163.5
+ routability-driven      177         102%      0.1%        55.4%       109%       159.5
+ file cells padded       472         112%      1.2%        53.9%       119%       168.7
file fenced at centre     1,388       117%      3.7%        65.0%       122%       171.1
centre + routability      1,179       115%      1.8%        63.1%       113%       177.6
========================  ==========  ========  ==========  ==========  =========  =========

The padded and the two centred layouts left global route with 2 to 3
tracks over, the others with none, and every one routed with no
violation. Following the data flow literally, with the file in
an inclusive region at the tile's centre among its six readers, was the
worst: the lanes then sit on all four sides, every net between them crosses
the file, and usage over the file rose to 63 to 65%. Padding the file's
cells by a site spread it over 6% more gcells but lengthened the wire by
3%. Routability-driven placement kept the file where the data flow and the
pin edge leave room for it, on the north side, and lowered the tightest
area from 108% to 102% and the wire by 2.4%. It is the flow's placement now.

``runs/det_tile_congestion_r1.0.png`` and ``runs/det_tile_congestion.png``
are the maps before and after, with the register file's gcells edged in
magenta. ``runs/det_tile_placed.png`` and ``runs/det_tile_routed.png`` are
the new tile's pictures.

Tile sign-off
-------------

The whole sign-off run of the tile on the new layout (commit 159c8f5)
passed 26 checks. The die-area goal was open as listed, and ``record``
failed on three figures that had outgrown the release 1.0 record: synthesized
cells, cell area and wire. A run of size, placement, routing, power, slack
and ir with ``--record`` then wrote the new figures to
``runs/signoff.csv``.

===========================  ===========  ===========
figure                       release 1.0  release 1.1
===========================  ===========  ===========
setup slack                  +27.7 ps     +31.7 ps
hold slack                   +6.9 ps      +9.5 ps
cell area                    5,373 µm²    5,570 µm²
placed cells                 33,722       36,050
utilization after routing    63.1%        64.2%
SLVT share                   14.80%       11.04%
wire                         149.4 mm     159.5 mm
power (TT, workload)         14.49 mW     14.55 mW
===========================  ===========  ===========

The three control mutants that survived at release 1.0 (91, 95, 96) survive
again, 17 of 20 against a bar of 14.

Top level
---------

The top was rebuilt around the larger tile with no change to its flow. Its
outline follows the tile's: 491.824 × 251.16 µm, 1.96 : 1, with 12 µm
channels and the spine as before. The tile's clock pin now carries about
15 ps more insertion delay, and the top's tree, which balances its own
registers against it, is deeper: the latest register arrival at the slow
corner rose from 474 to 513 ps. Port budgets count from the mean arrival,
which the 49,000 tile registers dominate, so the 5% derates part launch
and capture on a longer clock path, and setup on the observation inputs
lost most of its margin. At the end of the flow the top read +4.9 ps of
setup (release 1.0, +16.8 ps) and +5.3 ps of hold, and a partial sign-off
run read +9.1 and +4.0 ps.

A whole sign-off run of the top with ``--record`` (at commit 638221f)
passed 27 checks. ``levels`` failed, because it read the tile's last whole
run, which had failed ``record`` before the tile's figures were written
again, and the die-area goal was open as listed.

===========================  ===========  ===========
top figure                   release 1.0  release 1.1
===========================  ===========  ===========
setup slack                  +21.6 ps     +9.1 ps
hold slack                   +6.2 ps      +4.0 ps
mean clock arrival, SS       376.6 ps     418.2 ps
port skew, func SS           17.6 ps      18.3 ps
placed cells                 18,755       18,479
hold buffers                 1,593        1,562
clock tree buffers           410 + 18     374 + 18
wire                         337.7 mm     336.3 mm
block power (TT)             278.6 mW     278.9 mW
static IR drop, VDD          1.35%        1.36%
===========================  ===========  ===========

Port registers on earlier branches
----------------------------------

Of the top's 1,562 hold buffers, 1,042 pad register D pins, and 829 of those
sit on pins whose worst hold path starts at an input port
(``make hold-census``). We tried three ways of clocking the port registers
earlier, within the 35.45 ps that sign-off allows about the mean, all in
the tree stage and judged by partial sign-off runs of slack, clocks and
electrical:

================================  =======  =======  =======  =============  ==========
layout                            flow     hold     on port  sign-off       port skew,
                                  setup,   buffers  D pins   setup / hold   func SS
                                  SS (ps)                    (ps)
================================  =======  =======  =======  =============  ==========
as built                          +4.9     1,562    829      +9.1 / +4.0    18.3 ps
port gates on tap buffers         +14.6    1,795    746      not run        not run
port gates one level up           −3.4     1,467    678      +5.1 / +4.5    25.7 ps
tap buffers, picked on arrival    +4.8     1,565    711      +10.8 / +5.3   38.5 ps,
                                                                            fails
================================  =======  =======  =======  =============  ==========

None was kept. Right after the tree the registers behind ``obs_data`` and
``chan_data`` lay within 3 ps of the mean at both corners: they are not
late on the tree. The padding comes from the derates, which at FF part the
reference register's early edge (246.6 ps on ``obs_data[30]``) from the
capture register's late edge (280.1 ps), with 8 ps of hold uncertainty and
5 ps of hold time on top. The tree's delay is mostly cells, which are about
twice as slow at SS as at FF, just like the hold buffers, so moving a gate
one level up took 16.7 ps off its registers' arrival at SS but only 8.9 ps
at FF. The buffers saved were paid for in setup, and the moved registers
launched earlier into the next stage, whose registers (``land_q``,
``tail_q``) then needed 60 to 120 buffers of their own. Taps found by
estimate at the tree stage arrived 14 to 21 ps earlier once routed, which
took the last variant's port skew over the limit. The one part that looked
free, the channel gate alone (about 150 ps of setup to spare on its
paths), saved 122 buffers at ``port_data_q`` against 63 added at ``land_q``
in the second variant; it was not built on its own.
