Vaasa-DET floorplan
===================

Vaasa-DET is laid out at two levels. The tile ``det_tile`` is hardened once
and placed eight times, and the top level ``vaasa_det`` holds the eight tiles,
the 18 SRAMs and the top logic (parser, H feeder, residual feeder and output
collector). The tiles sit in two rows of four, one row on either side of an
east-west spine that carries the SRAMs and the top logic. Every tile pin is on
the tile's spine edge, so the north row is placed as drawn (R0) and the south
row mirrored about the x axis (MX), which keeps the pin order along x.

All positions below are in um, lower left corners, as the floorplan script
places them for the tile outline of 111.456 x 82.08 um. The script reads the
tile's size from its abstract and derives everything else from it, so the
numbers move with the tile.

Tile outline
------------

The tile is sized for its routed area. Its cells are estimated at about
4,800 um² of cells before scan, 330 um² for the scan flops and about 12% for
the clock tree and repair, about 5,750 um² in all. At the target of 64%
utilization after routing that needs about 9,000 um². The long side faces the
spine because two rows of tiles standing the other way would be taller than
half the width of four columns, and no 2:1 top could hold them.

The tile's core is 2,024 sites by 296 rows (109.296 x 79.92 um) with a 1.08 um
margin all round, which gives 111.456 x 82.08 um. Both sides are multiples of
the site, the row and the M4 and M5 track pitches, so mirrored copies at the
top keep their pins on tracks. The tile routes on M1 to M5, has M4 and M5
supply straps, and its supply pins are its M5 straps.

Top outline
-----------

The top's outline follows from the tile, the channels between the tiles, the
spine and a margin at the die edge for the port buffers.

=====================  ======  ==============================================
item                   um      note
=====================  ======  ==============================================
die margin             5       port buffers between the die edge and the tiles
tile channel           12      the specification's largest plain channel
spine                  77      42 um upright SRAMs, 17.5 um above and below
die width              491.82  2 x 5 + 4 x 111.456 + 3 x 12
die height             251.16  2 x 5 + 2 x 82.08 + 77
core                   1.08    inset from the die, snapped to rows and sites
=====================  ======  ==============================================

The die is 491.824 x 251.16 um (1.96:1) and the core 489.618 x 248.94 um. The
tile origins stay on the 0.048 um M5 track pitch. The column pitch is the
tile width plus the channel, rounded down to that pitch, so a channel can come
out narrower than 12 um but never wider.

The 77 um spine is set by the 42 um height of the upright SRAMs. The 17.5 um
left above and below each macro hold the feeder registers and the repeaters
that drive the tiles' pins in each row, since the H broadcast has one cycle
from the feeder's register bank to every tile's port register.

=========  ===========  ===========  ===========
column     x            north row y  south row y
=========  ===========  ===========  ===========
0          4.992        164.08       5.00
1          128.448      164.08       5.00
2          251.904      164.08       5.00
3          375.360      164.08       5.00
=========  ===========  ===========  ===========

Tile t is in column t mod 4, in the north row for t < 4. The spine runs from
y = 87.08 to 164.08 and its centre line, on which every SRAM is centred, is at
y = 125.58.

Spine
-----

From west to east the spine holds the obs port registers and the parser, the
residual macros of column 0, the four observation macros, the residual macros
of column 1, the six H macros with the H feeder's register bank between them
at the die centre, the residual macros of columns 2 and 3, and the output
collector at the east end. The four observation macros need about 67 um side
by side and cannot be stacked in the spine, so they sit between the residual
pairs of columns 0 and 1.

Every SRAM stands upright, because all of its signal pins are on one vertical
edge on M4: the west edge as drawn (R0), the east edge when mirrored (MY). Each
macro faces the logic it serves. The script finds the macros by master name
and instance name (``u_hset_<set>_<slice>``, ``u_obs_<set>_<half>`` and
``u_resid_<t>``, each around its wrapper's ``u_mem``) and places them in
groups, west to east, with the gap between two neighbours set by what faces
across it:

==========================  ====  ==========================================
across the gap              um    use
==========================  ====  ==========================================
two pin edges, observation  10    the set's read and write logic
two pin edges, H sets       12    the H feeder's register bank
one pin edge                6     pin escapes and hold buffers
two back edges              2     supply straps only
==========================  ====  ==========================================

The groups are anchored as follows:

- each residual pair is centred under its column, the north tile's macro on
  the west facing west and the south tile's on the east facing east;
- the observation sets are centred between the centres of columns 0 and 1,
  and the two halves of a set face each other;
- the H sets are centred on the die, set 0 west and set 1 east, all six
  facing the register bank between them, with slice 0 nearest to it.

=====================  ==================  =======  =======  ===========
instance               macro               x        y        orientation
=====================  ==================  =======  =======  ===========
u_resid_0.u_mem        fakeregfile_128x64  51.360   108.816  R0
u_resid_4.u_mem        fakeregfile_128x64  61.720   108.816  MY
u_obs_0_0.u_mem        fakeram_256x64      78.008   104.592  MY
u_obs_0_1.u_mem        fakeram_256x64      104.728  104.592  R0
u_obs_1_0.u_mem        fakeram_256x64      123.448  104.592  MY
u_obs_1_1.u_mem        fakeram_256x64      150.168  104.592  R0
u_resid_1.u_mem        fakeregfile_128x64  174.816  108.816  R0
u_resid_5.u_mem        fakeregfile_128x64  185.176  108.816  MY
u_hset_0_2.u_mem       fakeram7_256x32     202.832  104.592  MY
u_hset_0_1.u_mem       fakeram7_256x32     217.192  104.592  MY
u_hset_0_0.u_mem       fakeram7_256x32     231.552  104.592  MY
u_hset_1_0.u_mem       fakeram7_256x32     251.912  104.592  R0
u_hset_1_1.u_mem       fakeram7_256x32     266.272  104.592  R0
u_hset_1_2.u_mem       fakeram7_256x32     280.632  104.592  R0
u_resid_2.u_mem        fakeregfile_128x64  298.272  108.816  R0
u_resid_6.u_mem        fakeregfile_128x64  308.632  108.816  MY
u_resid_3.u_mem        fakeregfile_128x64  421.728  108.816  R0
u_resid_7.u_mem        fakeregfile_128x64  432.088  108.816  MY
=====================  ==================  =======  =======  ===========

That leaves 7.93 um in front of the east-facing residual macro of column 0 and
the west-facing one of column 1, about 9.3 um on either side of the H group,
and about 50 um at each end of the spine for the parser and for the output
collector. Rows are cut 1 um around every macro and tile, so no cell sits
against one, and the rows beside the macros get taps of their own.

Ports
-----

Every top pin has a fixed place that the floorplan script computes from the
floorplan, and no pin placer runs. The block's LEF therefore keeps its pins
from release to release, and the SoC routes to them once. The edges are the
specification's: obs_*, core_clk, rst_n, scan_en and scan_in on the west,
chan_* on the west half of the north edge, soft_* and scan_out on the east.
Each group below lies in the order given on consecutive tracks of one layer,
M4 on the west and east edges and M5 on the north edge, both at a 0.048 um
pitch, so the bits of a bus follow each other. On the west and east edges
the order runs from north to south.

===============================  =====  =====================  =================================
pins                             edge   centres (um)           rule
===============================  =====  =====================  =================================
scan_in[0:15]                    west   y 162.060 to 161.340   from the track nearest 2 um below
                                                               the north row
obs_valid, obs_data[0:63],       west   y 129.756 to 126.636   ends 22 tracks above core_clk
obs_ready
core_clk                         west   y 125.580              the track nearest the spine's
                                                               centre line
rst_n, scan_en                   west   y 124.524, 124.476     from 22 tracks below core_clk
scan_in[16:35]                   west   y 90.012 to 89.100     ends on the track nearest 2 um
                                                               above the south row
chan_valid, chan_data[0:63],     north  x 242.748 to 245.868   ends at the centre line of the
chan_ready                                                     channel between columns 1 and 2
scan_out[0:15]                   east   y 162.060 to 161.340   as scan_in[0:15]
soft_valid, soft_data[0:47],     east   y 126.780 to 124.428   centred on the spine's centre
soft_ready                                                     line
scan_out[16:35]                  east   y 90.012 to 89.100     as scan_in[16:35]
===============================  =====  =====================  =================================

The rules follow the data flow:

- The clock tree starts at core_clk, and its trunk runs east along the
  spine's centre line, so the clock pin sits on that line. The 21 tracks
  (1 um) left free on either side keep every signal pin away from it.
- The parser is at the west end of the spine, and its port registers are
  placed at the observation pins, which lie just north of the clock pin.
  rst_n and scan_en lie just south of it, next to the reset synchronizer and
  the root of the scan_en buffer tree.
- Chains 0 to 15 belong to the north row's tiles and chains 16 to 31 to the
  south row's. The scan pipeline stages next to the pins run along the
  spine's edge on the side of their tiles, so each group of scan pins sits
  at that end of the spine, 2 um inside it. The top's own chains 32 to 35
  follow the south row's chains in chain order. Their first and last flops
  lie anywhere across the spine's height, up to 129 um from their pins,
  which the 10 ns of the shift mode covers.
- The output collector is at the east end of the spine, and its output
  registers are placed at the soft pins, centred on the spine.
- The chan pins stand above the channel between columns 1 and 2, so the H
  write path runs straight down that channel to the H sets.

The port registers are placed at their pins. Global placement starts with
each port's buffer and the register straight behind it on the free site
nearest to its pin, buffers first and ports from north to south, and holds
them there while the placer runs. Later steps may move them only to
legalize. On the routed top the registers behind the stream ports lie
2.3 to 11.1 um from their pins. ``make pins-vaasa_det`` fails where one is
over 15 um away, and fails on any pin that differs from the table in the
integration notes, which lists every pin. A pin that moves in a later
release needs a written reason there.

Layers
------

Signals route on M1 to M7. The tile abstract obstructs M1 to M5 over its
whole outline, so the top's wires cross the tiles on M6 and M7 only. M8 and
M9 carry the supply mesh alone.

Power grid
----------

The top has an M8/M9 mesh fed at the SoC's bumps, which we assume 50 um
apart in both directions for each rail, with 16 um pads. The VDD bumps are
taken at (12.5 + 50i, 12.5 + 50j) and the VSS bumps 25 um further in both x
and y. The mesh has seven strap pairs per 50 um on each layer, so a strap of
the right rail runs under the centre of every bump and two more of its straps
lie under the same pad, 7.14 um to either side.

=====  ==========  ==========  ================================================
layer  width (um)  pitch (um)  role
=====  ==========  ==========  ================================================
M1     0.018       0.54        followpins of the spine and channel rows
M2     0.018       0.54        followpins over M1, as the kit's flows have them
M5     0.12        5.4         spine and channels, crossing the rails
M6     0.288       2.7         everywhere, crossing the tiles' M5 supply straps
M7     0.544       5.4         everywhere
M8     1.6         7.143       mesh
M9     1.6         7.143       mesh, under the bumps
=====  ==========  ==========  ================================================

The pitch is that of one rail, and the other rail's straps lie halfway
between. Over each tile the M6 straps take vias to the tile's M5 straps, which
are its supply pins. Each SRAM has a macro grid of M5 straps every 2.16 um
that cross its M4 supply rails. The V6 cuts between M6 and M7 are spaced
0.078 um and the V8 cuts between M8 and M9 0.114 um, because the default
arrays break the kit's cut spacing there.

The static drop of 3% per rail is shared as 0.5% in the tile and 2.5% at the
top. The top's IR analysis runs at the typical corner (0.70 V). It feeds each
bump at four points 4 um apart along each of its rail's three M9 straps under
the pad, takes every tile's power through the tile's M5 pins, and takes 2 mW
for each 256x32, 3 mW for each 256x64 and 3.5 mW for each 128x64 macro. The
top's own cells count at the default activity. The tile's power is its own
measured workload power once that exists, and until then the tile's planning
estimate (120 mW, the placed tile at the default activity), so the result is
an estimate. The run fails when either rail is over 2.5%.

Most of the drop is in taking the tiles' current from the mesh down to their
M5 straps. With the M6 and M7 straps at twice the pitches in the table, the
first placement (on a stand-in abstract with the tile's M5 straps) read 2.4%
on VDD and 2.7% on VSS. At the pitches in the table, with the tile's own
abstract, the placed and the routed top read:

===============================  ============  ============
tile power, layout               VDD           VSS
===============================  ============  ============
120 mW estimate, placed          9.5 mV 1.35%  13.1 mV 1.87%
120 mW estimate, routed          9.7 mV 1.38%  13.1 mV 1.87%
14.48 mW measured, placed        5.1 mV 0.73%  4.4 mV 0.63%
14.48 mW measured, routed        8.9 mV 1.27%  10.2 mV 1.46%
===============================  ============  ============

The measured figure is the tile's workload power from its own sign-off run.
The routed top reads more than the placed one because of its hold, repair
and clock buffers, at the default activity.

Each rail is worst in the row that lies farther from its bumps. The VDD bump
rows run from y = 12.5 to 212.5, which leaves the north row's top edge 33.7
um beyond the last one, and the VSS rows run from 37.5 to 237.5, which leaves
the south row's bottom edge 32.5 um before the first. The south-west tile is
also west of the first VSS bump column.

Scan
----

The top's own flops are made scan flops after the floorplan and stitched by
place after global placement into chains 32 to 35, from ``scan_in[35:32]``
on the west edge to ``scan_out[35:32]`` on the east edge. The flops are cut
by height into four bands of equal count (to within one), and each band is
walked west to east in columns 10 um wide, up one column and down the next.
Within a column the flops behind one clock gate follow each other, ordered
by their mean height, because a hop between two branches of the tree has
their skew to cover in hold. Walking each column by height alone took about
1,450 hold buffers on the SI pins, and grouping by clock gate about 400.
The chains of 3,595 flops came out 898, 899, 899 and 899 long.

The tiles' 32 chains pass through the two-stage scan pipelines
(``u_scan_in_pipe``, ``u_scan_out_pipe``), whose 128 flops stay plain flops
behind clock gates that scan_en opens, and are in no chain of the top. Both stages of the reset synchronizer
(``u_reset.u_sync``) also stay plain, so no chain can end on its first
stage. The other reset flops are clocked through the reset pipeline's clock
gate, which scan_en opens, and are stitched like any other flop.

The RTL leaves ``scan_in[35:32]`` open and ties ``scan_out[35:32]`` low. The
stitch gives each of these inputs a port buffer and takes the tie away. The
scan enable reaches every SE pin through the buffer tree that placement
repair builds. Its port buffer is added by hand, because scan_en is under
case analysis in the functional constraints and the port buffering leaves
such inputs out. Every port buffer is kept out of repair. Without that,
repair took soft_ready's buffer away and hung a clock gate's test enable
straight on scan_en, and sign-off's electrical check failed on both ports. The floorplan check traces each chain from its input to its
output through the SI pins and fails on a flop in no chain or two, on an
excluded flop that became a scan flop, and on chain lengths more than one
apart.

Clock tree
----------

The tree is built on M4 to M7 with BUFx8, BUFx12f and BUFx16f cells, a
BUFx16f root and a skew bound of 60 ps, and clock wires are estimated on M5.
The tile's Liberty gives its clock pin an insertion delay (149 to 221 ps at
the slow corner on the routed tile, over the table's clock slews), and the
tree builder balances the tiles' clock pins against the top's registers by
it.

Every SRAM input has 50 ps of hold, and its clock-to-output time is the
typical view's 218 ps at every corner. The SRAM clock pins are taken off
the clock before the tree is built, because the tree builder would put them
on a macro tree of their own. Once the tree stands, each SRAM gets a BUFx4
beside its clock pins, fed from the tree net whose arrival lies about 100
ps (slow corner, late) ahead of the earliest register that drives its
inputs. The net is first picked from an estimate (the net's own arrival,
25 ps for the buffer and 0.8 ps/um of wire) and then picked again up to
three times from the measured arrival, until the SRAM clock lands within
15 ps of its target. The lead covers the input hold at the fast corner
(about 60 ps there), gives the read path the same time, and leaves the
write path several hundred ps of setup. A larger lead would cost hold on
the read path at the slow corner, where the SRAM's fixed clock-to-output
time no longer covers it. Only nets behind buffers alone qualify, because
the SRAMs run on the free clock, and no net that clocks a tile. With SRAM
buffers on the tiles' nets, flat timing's port reference, which counts the
tiles' registers, came 16 ps after the top's own. Kept off them, the SRAM
buffers load register nets, the top's registers come 7 ps later on average,
and the two references lie 6 ps apart.

With the SRAM clocked about as early as its nearest register instead, the
top needed 10,714 hold buffers, 4,660 of them at SRAM inputs. With the
early taps it needed none there up to release 1.2. With the fixed pins,
fewer nets qualify, six SRAMs land 23 to 57 ps off their 100 ps lead, and
55 hold buffers pad SRAM inputs.

After the tree the constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the mean clock arrival. Setup is
repaired in the functional mode at both corners with 10 ps in hand. Hold
is repaired in the functional mode with 8 ps in hand and then in the shift
mode, where scan_en is free and the paths into the SE pins are timed, and
setup is repaired once more without taking buffers out. After global
routing, hold repair mends only the ends that fall short of the margin.
The margins are derived in the run record of the top's closure.

After detailed routing the input port paths are trimmed. Hold repair
before routing reads the clock of the input port registers about 17 ps
later at the fast corner than the extracted layout does, which left the
observation paths 17 to 24 ps of hold and 8 to 13 ps of setup. On each path
from a port's buffer to its register, every hold buffer from the register
back is swapped for the fastest buffer of no greater width, or removed,
while the path keeps 8 ps of hold, and the changed nets are routed again.
On the routed top that swapped 530 buffers and removed 5. Hold is then
repaired once more on the extracted wires, in both modes, on the ends below
8 ps only.

Routing
-------

Signals route on M2 to M7 and the clock on M4 to M7, and over the tiles the
abstract leaves only M6 and M7. The global router runs with 30% of every
layer's capacity held back and must end without overflow. The two-port
SRAMs have a pin on every third M4 track of their pin edge. Left to itself
the router climbed from each pin onto the single M5 track over the pin
column, where neighbouring pins shorted (1,469 violations on the first
route). An M5 blockage 0.8 um deep over the pin edge of each two-port SRAM
makes every pin leave on M4 instead, and the route then closed with no
violation. The blockage stops short of the SRAM grid's first M5 strap.

Fill and decap cells of both flavours fill the rows after routing. The GDS
merges the kit's cells and the tile's own GDS. The kit has no layout for
its SRAMs, so they remain empty cells in the GDS.

Power sources for sign-off
--------------------------

The IR run writes the feed points under the bumps, four points along each of
a rail's M9 straps under each pad, into ``signoff/vaasa_det.power.toml`` as
the ``[power]`` sources of sign-off. ``make power-sources-vaasa_det``
writes the file again. The points follow from the bump pitch and the mesh
settings, so the file changes only with them.
