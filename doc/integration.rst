Integration notes
=================

Vaasa-DET is delivered as one hard block, ``vaasa_det``, 491.824 × 251.16 µm,
with eight instances of the hard tile ``det_tile`` and 18 SRAMs inside it.
Sixteen blocks carry one 100 MHz carrier's uplink. This page is for the
engineer who places the block in the SoC: what the block needs at its edge,
what it gives back, and what the hand-off views hold.

Release 1.6 of the block has release 1.4's pins, outline, port budgets
and τ floor ECO, clock gates on the tile's pin registers and on the top's
scan pipeline, and clock insertion built to published budgets at both
levels. It comes from one release run from a clean checkout
(``runs/release.rst``), which gives the sign-off verdicts of the tile, of
the top and of the ECO's top. Unless a line says otherwise, the figures on
this page come from that run and describe the ECO's top.

What changed in release 1.6
---------------------------

Release 1.6 builds the block to published clock insertion budgets, which
section Clock gives, so that the SoC can clock the block's neighbours by a
fixed figure from this release on. For the SoC this means:

* the block's insertion delay is 452, 346 and 286 ps at SS, TT and FF
  with a tolerance of 5 ps, against release 1.5's measured 445.7, 337.7
  and 276.6 ps, which moved with every tile;
* every port delay in the constraints widens by that tolerance, so the
  maximum input and output delays grow by 5 ps and the minimums become
  -5 ps;
* the tile's pin register banks (command fields, slice, residual word,
  configuration fields and drain address) and the two register stages of
  the scan pipeline at each end of the tile chains get clock gates of
  their own. No functional output changes. The scan pipeline stages now
  hold while scan_en is low, so they no longer move in the capture cycle,
  and the test program must take that into account;
* the pins, the outline and the port budgets of section Ports and budgets
  stay as they are. The tile's views, and the top's netlist, SPEF and
  constraints, are new files and must replace release 1.5's together.
* the scan pipeline's registers take no clock under the func
  constraints, so a timer's check of those constraints lists 128 of the
  pipeline's endpoints as unconstrained. They are static in func and timed
  in shift (section Scan).

What changed in release 1.5
---------------------------

The tile's clock tree was rebuilt with fewer and smaller buffers, and a
stage after routing sizes down cells and removes hold and repair buffers
where every path keeps the pre-route margins. The tile reads 14.142 mW on
the workload against 14.75 mW in release 1.4 (``runs/power.rst``). Its
logic, pins and outline are unchanged. For the SoC this means:

* the tile's views are new files. The clock insertion of the tile grew
  (213.3, 155.5 and 122.3 ps at SS, TT and FF, against 195.0, 143.0 and 113.9 ps),
  and the block's insertion delay in section Clock moved with it;
* the top was built again on those views with the same RTL, floorplan and
  pins, and release 1.4's ECO was applied to it again. The top's netlist,
  SPEF, constraints, LEF and GDS are new files and must replace release
  1.4's together. The constraints name a new reference register
  (``u_rfeed.g_resid[4].rb_q[43]``);
* the pins and the outline are release 1.4's, and every pin matches
  section Pin places;
* the block's power is given two ways in section Power.

What changed in release 1.4
---------------------------

From release 1.4 the τ field of the soft word (soft_data bits 23:8)
carries max(τ₅, 1), so no word leaves the block with τ = 0. The demapper
scales each soft symbol by the reciprocal of τ from a table that has no
entry for zero. Release 1.3 sent τ₅ as it was, and τ₅ = 0 is common: the
reset values are σ² = 0 and initial τ = 0, so every group after a reset
that gets no variance packet sent τ = 0 in all of its words. Only bit 8
can change, and only in a word whose bits 23:8 were all zero (word 0 of the
case midreset goes from 0x080080000050 to 0x080080000150). The other
fields, the word order, the handshake and the latency are release 1.3's.

We made the change as an ECO on release 1.3's routed top. Five gates beside
soft_data[8]'s register take the NOR of the register inputs of bits 23:9
and OR it into bit 8's input. No start cell moved, only the 21 nets that
gained or lost a pin were routed again, and the tiles were not touched
(``runs/eco.rst``). For the SoC this means:

* the pins, the outline and the abstract are release 1.3's. The ECO's LEF
  is byte-equal to release 1.3's, and every pin matches section Pin places;
* the tile's views are release 1.3's;
* the port budgets, the clock reference, the reset latencies and the scan
  chains are unchanged;
* the top's netlist, SPEF and constraints are new files, which must replace
  release 1.3's together, since the netlist has five more cells. The
  constraints name the same reference register as release 1.3's
  (``u_rfeed.y_addr_q[13]``).

Outline and pins
----------------

The top routes on M1 to M7 and keeps M8 and M9 for its supply mesh. Its
abstract obstructs M1 to M9 over the whole outline, so the SoC routes over
the block on no layer. The ports sit on three edges, next to their
neighbours, and every pin has a fixed place that the floorplan script
computes from the floorplan (the floorplan document, section Ports):

==========================================  =====  =====  ==========================
pins                                        side   layer  place
==========================================  =====  =====  ==========================
scan_in[0:15]                               west   M4     north end of the spine
obs_valid, obs_data[0:63], obs_ready        west   M4     just north of core_clk
core_clk                                    west   M4     the spine's centre line
rst_n, scan_en                              west   M4     just south of core_clk
scan_in[16:35]                              west   M4     south end of the spine
chan_valid, chan_data[0:63], chan_ready     north  M5     west of the die centre
scan_out[0:15]                              east   M4     north end of the spine
soft_valid, soft_data[0:47], soft_ready     east   M4     on the spine's centre line
scan_out[16:35]                             east   M4     south end of the spine
==========================================  =====  =====  ==========================

Each group lies on consecutive tracks in the order listed, north to south on
the west and east edges and west to east on the north edge, so the bits of a
bus follow each other. Section Pin places at the end of this page lists
every pin with its offset.

From release 1.3 on, the top's pins are fixed. The floorplan check of every
build compares the routed top's pins with that table and fails on a pin
that has moved, been added or gone, so a change of place cannot reach a
release unnoticed. A later release that moves a pin must give the reason in
its record and in this page.

Tile pin order
~~~~~~~~~~~~~~

The tile is 111.456 × 82.08 µm and routes on M1 to M5. All of its signal
pins are on its south edge, which faces the spine, on M5 tracks 0.24 µm
apart (five tracks). The south row of tiles is the same tile mirrored about
the x axis (MX), so there the pins face north and keep their order along x.
The order is written by ``flow/det_tile/pin_order.tcl`` at the floorplan:
each lane's 24 H pins lie above the lane, with the pass control, clock, reset
and residual words at the middle, the configuration writes to their west and
the result drain to their east.

The table below is generated by ``scripts/pin_table`` from the routed tile's
DEF and checked against its LEF. A run of a bus is one row when its bits are
consecutive at one pitch. Offsets are the pin centres from the tile's west
edge.

.. generated by scripts/pin_table: det_tile begin

================  =====  ==============================  =====
pin               side   offset (µm)                     layer
================  =====  ==============================  =====
hb_data[0:23]     south  11.196 to 16.716, pitch 0.240   M5
scan_in[0]        south  17.196                          M5
scan_out[0]       south  17.388                          M5
cfg_addr[0:5]     south  23.196 to 24.396, pitch 0.240   M5
cfg_bank          south  24.636                          M5
cfg_data[0:31]    south  24.876 to 32.316, pitch 0.240   M5
cfg_valid         south  32.556                          M5
hb_data[24:47]    south  39.036 to 44.556, pitch 0.240   M5
scan_in[1]        south  45.036                          M5
scan_out[1]       south  45.276                          M5
core_clk          south  45.756                          M5
hb_cmd_bank       south  45.996                          M5
hb_cmd_iter[0:1]  south  46.236 to 46.476, pitch 0.240   M5
hb_cmd_slot       south  46.716                          M5
hb_cmd_valid      south  46.956                          M5
hb_cmd_z          south  47.196                          M5
hb_valid          south  47.436                          M5
rb_data[0:63]     south  47.676 to 62.796, pitch 0.240   M5
rst_n             south  63.036                          M5
rw_addr[0:6]      south  63.276 to 64.716, pitch 0.240   M5
rw_data[0:31]     south  64.956 to 72.396, pitch 0.240   M5
rw_valid          south  72.636                          M5
scan_en           south  72.876                          M5
hb_data[48:71]    south  73.356 to 78.876, pitch 0.240   M5
scan_in[2]        south  79.356                          M5
scan_out[2]       south  79.596                          M5
xo_done[0:1]      south  80.076 to 80.316, pitch 0.240   M5
xo_rd_addr[0:4]   south  80.556 to 81.516, pitch 0.240   M5
xo_rd_data[0:47]  south  81.756 to 93.036, pitch 0.240   M5
xo_rd_valid       south  93.276                          M5
hb_data[72:95]    south  94.764 to 100.284, pitch 0.240  M5
scan_in[3]        south  100.764                         M5
scan_out[3]       south  101.004                         M5
================  =====  ==============================  =====

.. generated by scripts/pin_table: det_tile end

To write the tile's table again from a new run::

    scripts/pin_table --def build/det_tile/final.def --lef build/det_tile/det_tile.lef \
        --name det_tile --update doc/integration.rst

The hand-off's readback runs the same generator with ``--check`` and fails
when a table here no longer matches the delivered layout.

Clock
-----

core_clk is the only clock, 709 ps in functional operation and 10 ns in scan
shift. Its pin is on the west edge, and the block's tree is built from that
pin, so the SoC delivers the clock to the pin only.

Every port budget below counts from the mean clock arrival at the block's
own registers, not from the clock pin. The SoC should therefore clock the
block's neighbours about one insertion delay later than it clocks the
block's pin, as if the block's registers were leaves of its own tree. From
release 1.6 that insertion delay is a published budget with a tolerance,
kept from release to release like the pins, and the block is built to it:

======  ==========================  ===============================
corner  block insertion delay (ps)  tile insertion (ps), no driver
======  ==========================  ===============================
SS      452 ± 5                     225 ± 5
TT      346 ± 5                     165 ± 5
FF      286 ± 5                     131 ± 5
======  ==========================  ===============================

The block's figure is the mean arrival over the top's own registers from
core_clk, with a BUFx4 driving the pin as the constraints assume. The
constraints widen every port budget by the tolerance of 5 ps: each maximum
input and output delay is 5 ps larger than the table in Ports and budgets
gives, and each minimum is -5 ps. A block whose mean arrival lies anywhere
in the published band therefore meets the budgets against neighbours
clocked by the published figure. The SoC should clock those neighbours by
the figure in the table, not by the arrival that a particular netlist
reads. ``make balance-check`` measures both insertions at every corner and
fails outside the band.

The tile's figure is the mean arrival at its registers from its clock pin
with no driver on the pin, as its timing views are written. It matters
only for flat timing with the tile's netlist, and for the top's tree, which
is built to it. The tile's slow view gives a clock-tree arc from
202.2 ps (``min_clock_tree_path``, the earliest register) to 241.6 ps
(``max_clock_tree_path``, the latest) at the smallest input slew, and
the fast view 114.8 to 140.7 ps, rising edges (``runs/gates.rst``).

Inside the block the tiles hang on a trunk that runs from the pin along the
spine to the centre and in an H to each column, and the top's registers on
a chain matched to the tile's insertion. Each group of the top's registers
lies within 15 ps of the tiles' mean arrival at SS and TT and within 10 ps
at FF, which ``make balance-check`` checks on the routed top with its eight
tiles.

In the hand-off constraints the mean arrival is stood for by one register of
the routed top, the one nearest the mean at every corner, which every port
delay names with ``-reference_pin``. The register changes from layout to
layout, so the constraints fit only the netlist they were written with.

Ports and budgets
-----------------

The table gives the time that the SoC may use outside the block, from the
clock edge at the block's mean arrival. A maximum input delay is the latest
arrival at the pin, and a maximum output delay is what the SoC needs after
the pin (its wire, logic and setup). The minimum input and output delays are
0 ps, so the block keeps hold with no help from outside, and the SoC must
keep hold at its own registers with the block's output changing no earlier
than its clock-to-output after the mean arrival.

================  ===========  ================  ================  ======================
interface         edge         func (in / out)   shift (in / out)  neighbour
================  ===========  ================  ================  ======================
obs_* (64-bit)    west         461 / 461 ps      2 / 2 ns          fronthaul decompressor
chan_* (64-bit)   north, west  284 / 284 ps      2 / 2 ns          channel estimator
                  half
soft_* (48-bit)   east         320 / 320 ps      2 / 2 ns          demapper
scan_en, scan_in  west         355 ps in         2 ns in           scan controller
scan_out          east         355 ps out        2 ns out          scan controller
================  ===========  ================  ================  ======================

rst_n has no input delay. Its path from the pin to the reset synchronizer is
bounded to 354 ps in both modes and has no hold check (see Reset).

Inputs are timed with a BUFx4 (``BUFx4_ASAP7_75t_L``) driving each pin and
outputs with 5 fF on each pin, so the SoC's drivers must be at least that
strong and its loads no larger. obs_ready, chan_ready and soft_valid come
straight from registers. obs_ready comes from a register, and a word moves
only at an edge at which obs_ready is high, as for every stream. Times in
the constraints are in ps and loads in fF, the units of
the kit's Liberty.

Reset
-----

rst_n is asynchronous and active low, and it passes a two-stage
synchronizer inside the block. Its path from the pin to the first stage is
bounded to 354 ps, half a functional cycle, so that the latencies below hold
within one cycle wherever the SoC's reset tree ends. Hold rst_n low for at
least three rising edges of core_clk. Counting edge 0 as the first edge that
samples rst_n high in the synchronizer:

* obs_ready and chan_ready rise at edge 5, and the first transfer is taken
  at edge 6;
* soft_valid stays low until then;
* the tiles leave reset at edge 5, the top's units at edge 4.

After a reset both stream sources must restart at the first word of a
channel matrix and of an observation packet, for the same group, because the
channel stream has no header from which the block could find a matrix
boundary. A word taken at edge 3 after assertion or earlier is lost with the
reset. The Resets section of the specification gives every stage.

Scan
----

The block has 36 scan chains and shifts at 100 MHz (the shift mode's 10 ns
period). Chains 0 to 31 belong to the tiles, chains 4t to 4t+3 to tile t,
and pass two plain register stages at each end inside the top, so each is
four flops longer than the tile's own chain. Each stage of a tile's four
chains has a clock gate that scan_en opens, so the stages move in every
shift cycle and hold in functional operation and in the capture cycle.
Chains 32 to 35 hold the top's own flops.

The func constraints hold scan_en low, which closes these gates, so no
clock reaches the pipeline's 128 registers in func. A timer's check of the
func constraints therefore lists 128 unconstrained endpoints: scan_out[0]
to scan_out[31], the tiles' scan_in pins and the D pins of the 64
second-stage registers. None of them can change in func: the data of each
comes from, or is captured by, a register whose clock the case analysis
stops. The shift constraints time all of them, and the readback of
section Readback counts them apart.

===============  ==========================  =================
chain            flops                       scan_in, scan_out
===============  ==========================  =================
4t               1,544 (1,540 in the tile)   west, east
4t+1 to 4t+3     1,545 (1,541 in the tile)   west, east
32               898                         west, east
33 to 35         899                         west, east
===============  ==========================  =================

The longest chain is 1,545 flops, so one load or unload takes 1,545 shift
cycles, 15.45 µs at 100 MHz. The scan flops have only an inverted output, so
every chain inverts its data once per flop. The lengths are from the chain
files of the routed run (``scan_chains.txt`` of each level) and change with
each placement.

scan_en is held low in functional operation, where the constraints take it
as a constant. In the shift mode it is free and has 2 ns outside the block
like every other port, and capture is timed at the same 10 ns period as
shift. At-speed capture is not constrained. scan_en reaches every scan flop
through a buffer tree inside the block, so the SoC drives one pin.

Power
-----

The supplies are VDD and VSS. The block's supply pins are its M8/M9 mesh,
1.6 µm straps at 7.143 µm for each rail, with pins on both layers. We
assumed bumps 50 µm apart for each rail, with 16 µm pads, the two rails
offset by half a pitch (VDD at 12.5 + 50i, 12.5 + 50j µm, VSS 25 µm further
in both directions). The mesh has seven strap pairs per bump pitch, so a
strap of each rail runs under the centre of each of its bumps. A different
bump plan changes the drop and must be analysed again.

The specification allows a static drop of 3% per rail. It is shared between
the levels, since their drops add:

=========  =========  =============================  ==============================
level      share      measured VDD / VSS             run
=========  =========  =============================  ==============================
top        2.5%       1.36% / 1.21%                  release run
tile       0.5%       0.13% / 0.13%                  release run
=========  =========  =============================  ==============================

Sign-off's static analysis of the top feeds each rail at points under the
assumed bumps (``signoff/vaasa_det.power.toml``, written by the flow's IR
run). Power on the workload at the typical corner comes two ways
(``make block-power`` on the release run's reports):

=============================  =====================  ====================
part                           as sign-off counts it  by the specification
=============================  =====================  ====================
eight tiles (8 × 13.986 mW)    111.89 mW              111.89 mW
top level's own cells          8.99 mW                8.99 mW
18 SRAMs, their Liberty views  101.25 mW              not counted
18 SRAMs at full rate          52.00 mW               52.00 mW
block                          274.12 mW              172.88 mW
=============================  =====================  ====================

The specification's method counts the tiles, the top's own cells and the
specification's full-rate figure of each SRAM (2 mW for each 256x32, 3 mW
for each 256x64 and 3.5 mW for each 128x64 macro). Sign-off adds that
figure to the power that the kit's Liberty view of each SRAM already
gives, so its SRAM figure is about three times the specification's, and
the IR figures above rest on it. The top's sign-off counts each det_tile
instance with the tile's own run, in power and in IR. The SRAMs have
typical views only, so every figure that includes them is an estimate.
Release 1.4 read 280.72 mW as sign-off counts it and 179.48 mW by the
specification's method, with 14.752 mW in each tile.

Hand-off views
--------------

``make handoff`` gathers the views in ``build/handoff`` from the routed
layouts in ``build/det_tile`` and ``build/vaasa_det_eco`` (the ECO's top),
building them first if they are stale, and then reads every view back. A kept copy of a run can be
handed off with ``make handoff HANDOFF_TILE=DIR HANDOFF_TOP=DIR
HANDOFF=OUT``, which takes the folders as they are and runs no stage of the
flow.

=================================  =================================================
file                               content
=================================  =================================================
det_tile/det_tile.gds              the tile's layout with the kit's cells merged
det_tile/det_tile.lef              the tile's abstract: signal pins on M5 at the south
                                   edge, obstructions on M1 to M5 (and the implant
                                   layers) over the whole outline, VDD and VSS as M5
                                   straps 2.7 µm apart across the full height
det_tile/det_tile_CORNER.lib       timing views at slow (SS, 0.63 V, 100 C), fast (FF)
                                   and typical (TT), one session a corner
det_tile/det_tile_CORNER.spef      the tile's parasitics, for flat timing
det_tile/det_tile.v                the tile's routed netlist, for flat timing
det_tile/det_tile_pin_order.txt    the pin order as the floorplan wrote it
vaasa_det/vaasa_det.gds            the top's layout with the tiles' GDS merged
vaasa_det/vaasa_det.lef            the top's abstract: obstructions on M1 to M9,
                                   supply pins on M8 and M9
vaasa_det/vaasa_det.v              the routed netlist: eight det_tile, 18 SRAMs, no
                                   well taps, fillers or decaps
vaasa_det/vaasa_det_CORNER.spef    the top's parasitics at slow, fast and typical
vaasa_det/vaasa_det_MODE.sdc       the constraints of func and shift
readback.txt                       one PASS or FAIL line per readback check
=================================  =================================================

The tile's views are written from an SDC without driving cells, one corner
a session, because the timing model would otherwise count the driver into
every arc and give every corner the slow clock-to-output. Its setup and
hold tables include the 5% on-chip variation of the tile's constraints.
Its clock-to-output arcs do not, since the top's constraints derate them.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same resistance and capacitance. Each top file is written in a
session of its own from the final database.

The constraint source is ``constraints/vaasa_det.sdc``, which selects its
mode from ``SIGNOFF_MODE`` and finds its reference register through the
sign-off command's helper. ``vaasa_det_func.sdc`` and ``vaasa_det_shift.sdc``
are that file with the mode set (``set ::SIGNOFF_MODE func``), the
reference register named and the clock propagated, so they read without the
helper. They fit the routed netlist they were written with.

The SRAMs are fakeram models of the kit. They have no layout, so they are
empty cells in the GDS and the SoC must merge the memories' own layouts.
Their views are typical only. The constraints derate their cells by 10%
each way at every corner, and every figure that rests on them is an
estimate.

Readback
~~~~~~~~

Each check reads a delivered view in a fresh session and writes one line to
``readback.txt``. ``make handoff`` fails at the end if any line says FAIL,
and a check that stops or gives no line counts as FAIL.

=================================  =======================================================
check                              what must hold
=================================  =======================================================
det_tile LEF                       KLayout reads one macro, det_tile, whose outline is the
                                   DEF's die, whose pins are the DEF's, each signal pin on
                                   M5 at the south edge, obstructions on exactly M1 to M5,
                                   supply pins on M5 only, and the pin order file matches
det_tile GDS                       one top cell det_tile, die boundary equal to the DEF's,
                                   a label for every DEF pin, signal labels on M5 south
det_tile Liberty, each corner      sta times the routed tile with its SPEF and then the
                                   view in a wrapper under the same constraints; every
                                   port's setup, hold and clock-to-output slack (rise and
                                   fall) and the clock pin's insertion delay agree within
                                   2 ps
vaasa_det LEF                      one macro vaasa_det, outline and pins as the DEF, pins
                                   on M4 and M5 on their edges, obstructions on M1 to M9,
                                   supply pins on M8 and M9
vaasa_det GDS                      one top cell vaasa_det, outline and labels as the DEF,
                                   8 det_tile, 6 + 4 + 8 SRAM instances, and the tile's
                                   layout merged (M1 shapes under det_tile)
vaasa_det netlist, each mode       sta links the netlist with no cell lacking a Liberty
                                   view; the mode's SDC leaves no endpoint unconstrained
                                   but those static in the mode (held by its case
                                   analysis), which only the scan pipeline's may be, and
                                   only in func; the worst setup and hold slack at slow
                                   and fast match the source constraints within 1 ps
pin tables, tile and top           the tables on this page equal the generator's output
                                   from the delivered DEF and LEF
=================================  =======================================================

The Liberty check compares at one point of each table, a 20 ps slew at the
port and the clock and a 2.88 fF load, which are index points of the view,
so no interpolation enters, and the view's values are rounded to 0.01 ps.
The tolerance of 2 ps is a third of the 6 ps of hold slack that sign-off
measured at the top, where the tiles' pins meet the spine registers, so a
view that passes cannot hide a hold miss there. A view of the wrong corner
put 1,254 of the 1,256 figures outside it.

What was not checked
--------------------

* Sign-off's DRC ran its deck on a sample of windows (36 of the tile's 108,
  260 of the top's 1,300), and the kit has no device-level LVS deck: LVS
  traced the metal and vias to the cells' pins.
* Crosstalk is not analysed by sign-off. The layout keeps the router's
  cures against it on nets into and over the tiles.
* The top's typical SPEF is delivered but read by no check.
* There is no Liberty model of the whole block. The SoC times it flat, with
  the top's netlist and SPEF, the tile's Liberty for each instance or the
  tile's netlist and SPEF, and the hand-off constraints.
* The Liberty check covers one slew and load point of every arc, not the
  whole tables, and the views hold no power figures.
* The readback checks names, outlines, layers and instances. DRC and LVS are
  sign-off's, on the layout that it judged, and the merged GDS of the SoC
  with the SRAMs' own layouts has not been checked.
* The SRAMs' timing and power rest on typical-only views, so the slacks and
  the power, IR and hold figures at their pins are estimates.
* The bump plan is assumed. Antenna rules on the tile's pins, at-speed
  capture and any mode beyond func and shift are unchecked.

Pin places
----------

Every signal pin of the top, with the offset of its centre along its edge:
from the south end of the east and west edges, and from the west end of the
north edge. Each pin is a rectangle of the layer's minimum width on one
track, at the die edge. The table is generated by ``scripts/pin_table
--pins`` from the routed top's DEF, and checked against the DEF on every
build and against the LEF in the hand-off's readback::

    scripts/pin_table --def build/vaasa_det/final.def --lef build/vaasa_det/vaasa_det.lef \
        --pins --name vaasa_det --update doc/integration.rst

.. generated by scripts/pin_table: vaasa_det begin

=============  =====  ===========  =====
pin            side   offset (µm)  layer
=============  =====  ===========  =====
scan_in[35]    west   89.100       M4
scan_in[34]    west   89.148       M4
scan_in[33]    west   89.196       M4
scan_in[32]    west   89.244       M4
scan_in[31]    west   89.292       M4
scan_in[30]    west   89.340       M4
scan_in[29]    west   89.388       M4
scan_in[28]    west   89.436       M4
scan_in[27]    west   89.484       M4
scan_in[26]    west   89.532       M4
scan_in[25]    west   89.580       M4
scan_in[24]    west   89.628       M4
scan_in[23]    west   89.676       M4
scan_in[22]    west   89.724       M4
scan_in[21]    west   89.772       M4
scan_in[20]    west   89.820       M4
scan_in[19]    west   89.868       M4
scan_in[18]    west   89.916       M4
scan_in[17]    west   89.964       M4
scan_in[16]    west   90.012       M4
scan_en        west   124.476      M4
rst_n          west   124.524      M4
core_clk       west   125.580      M4
obs_ready      west   126.636      M4
obs_data[63]   west   126.684      M4
obs_data[62]   west   126.732      M4
obs_data[61]   west   126.780      M4
obs_data[60]   west   126.828      M4
obs_data[59]   west   126.876      M4
obs_data[58]   west   126.924      M4
obs_data[57]   west   126.972      M4
obs_data[56]   west   127.020      M4
obs_data[55]   west   127.068      M4
obs_data[54]   west   127.116      M4
obs_data[53]   west   127.164      M4
obs_data[52]   west   127.212      M4
obs_data[51]   west   127.260      M4
obs_data[50]   west   127.308      M4
obs_data[49]   west   127.356      M4
obs_data[48]   west   127.404      M4
obs_data[47]   west   127.452      M4
obs_data[46]   west   127.500      M4
obs_data[45]   west   127.548      M4
obs_data[44]   west   127.596      M4
obs_data[43]   west   127.644      M4
obs_data[42]   west   127.692      M4
obs_data[41]   west   127.740      M4
obs_data[40]   west   127.788      M4
obs_data[39]   west   127.836      M4
obs_data[38]   west   127.884      M4
obs_data[37]   west   127.932      M4
obs_data[36]   west   127.980      M4
obs_data[35]   west   128.028      M4
obs_data[34]   west   128.076      M4
obs_data[33]   west   128.124      M4
obs_data[32]   west   128.172      M4
obs_data[31]   west   128.220      M4
obs_data[30]   west   128.268      M4
obs_data[29]   west   128.316      M4
obs_data[28]   west   128.364      M4
obs_data[27]   west   128.412      M4
obs_data[26]   west   128.460      M4
obs_data[25]   west   128.508      M4
obs_data[24]   west   128.556      M4
obs_data[23]   west   128.604      M4
obs_data[22]   west   128.652      M4
obs_data[21]   west   128.700      M4
obs_data[20]   west   128.748      M4
obs_data[19]   west   128.796      M4
obs_data[18]   west   128.844      M4
obs_data[17]   west   128.892      M4
obs_data[16]   west   128.940      M4
obs_data[15]   west   128.988      M4
obs_data[14]   west   129.036      M4
obs_data[13]   west   129.084      M4
obs_data[12]   west   129.132      M4
obs_data[11]   west   129.180      M4
obs_data[10]   west   129.228      M4
obs_data[9]    west   129.276      M4
obs_data[8]    west   129.324      M4
obs_data[7]    west   129.372      M4
obs_data[6]    west   129.420      M4
obs_data[5]    west   129.468      M4
obs_data[4]    west   129.516      M4
obs_data[3]    west   129.564      M4
obs_data[2]    west   129.612      M4
obs_data[1]    west   129.660      M4
obs_data[0]    west   129.708      M4
obs_valid      west   129.756      M4
scan_in[15]    west   161.340      M4
scan_in[14]    west   161.388      M4
scan_in[13]    west   161.436      M4
scan_in[12]    west   161.484      M4
scan_in[11]    west   161.532      M4
scan_in[10]    west   161.580      M4
scan_in[9]     west   161.628      M4
scan_in[8]     west   161.676      M4
scan_in[7]     west   161.724      M4
scan_in[6]     west   161.772      M4
scan_in[5]     west   161.820      M4
scan_in[4]     west   161.868      M4
scan_in[3]     west   161.916      M4
scan_in[2]     west   161.964      M4
scan_in[1]     west   162.012      M4
scan_in[0]     west   162.060      M4
chan_valid     north  242.748      M5
chan_data[0]   north  242.796      M5
chan_data[1]   north  242.844      M5
chan_data[2]   north  242.892      M5
chan_data[3]   north  242.940      M5
chan_data[4]   north  242.988      M5
chan_data[5]   north  243.036      M5
chan_data[6]   north  243.084      M5
chan_data[7]   north  243.132      M5
chan_data[8]   north  243.180      M5
chan_data[9]   north  243.228      M5
chan_data[10]  north  243.276      M5
chan_data[11]  north  243.324      M5
chan_data[12]  north  243.372      M5
chan_data[13]  north  243.420      M5
chan_data[14]  north  243.468      M5
chan_data[15]  north  243.516      M5
chan_data[16]  north  243.564      M5
chan_data[17]  north  243.612      M5
chan_data[18]  north  243.660      M5
chan_data[19]  north  243.708      M5
chan_data[20]  north  243.756      M5
chan_data[21]  north  243.804      M5
chan_data[22]  north  243.852      M5
chan_data[23]  north  243.900      M5
chan_data[24]  north  243.948      M5
chan_data[25]  north  243.996      M5
chan_data[26]  north  244.044      M5
chan_data[27]  north  244.092      M5
chan_data[28]  north  244.140      M5
chan_data[29]  north  244.188      M5
chan_data[30]  north  244.236      M5
chan_data[31]  north  244.284      M5
chan_data[32]  north  244.332      M5
chan_data[33]  north  244.380      M5
chan_data[34]  north  244.428      M5
chan_data[35]  north  244.476      M5
chan_data[36]  north  244.524      M5
chan_data[37]  north  244.572      M5
chan_data[38]  north  244.620      M5
chan_data[39]  north  244.668      M5
chan_data[40]  north  244.716      M5
chan_data[41]  north  244.764      M5
chan_data[42]  north  244.812      M5
chan_data[43]  north  244.860      M5
chan_data[44]  north  244.908      M5
chan_data[45]  north  244.956      M5
chan_data[46]  north  245.004      M5
chan_data[47]  north  245.052      M5
chan_data[48]  north  245.100      M5
chan_data[49]  north  245.148      M5
chan_data[50]  north  245.196      M5
chan_data[51]  north  245.244      M5
chan_data[52]  north  245.292      M5
chan_data[53]  north  245.340      M5
chan_data[54]  north  245.388      M5
chan_data[55]  north  245.436      M5
chan_data[56]  north  245.484      M5
chan_data[57]  north  245.532      M5
chan_data[58]  north  245.580      M5
chan_data[59]  north  245.628      M5
chan_data[60]  north  245.676      M5
chan_data[61]  north  245.724      M5
chan_data[62]  north  245.772      M5
chan_data[63]  north  245.820      M5
chan_ready     north  245.868      M5
scan_out[35]   east   89.100       M4
scan_out[34]   east   89.148       M4
scan_out[33]   east   89.196       M4
scan_out[32]   east   89.244       M4
scan_out[31]   east   89.292       M4
scan_out[30]   east   89.340       M4
scan_out[29]   east   89.388       M4
scan_out[28]   east   89.436       M4
scan_out[27]   east   89.484       M4
scan_out[26]   east   89.532       M4
scan_out[25]   east   89.580       M4
scan_out[24]   east   89.628       M4
scan_out[23]   east   89.676       M4
scan_out[22]   east   89.724       M4
scan_out[21]   east   89.772       M4
scan_out[20]   east   89.820       M4
scan_out[19]   east   89.868       M4
scan_out[18]   east   89.916       M4
scan_out[17]   east   89.964       M4
scan_out[16]   east   90.012       M4
soft_ready     east   124.428      M4
soft_data[47]  east   124.476      M4
soft_data[46]  east   124.524      M4
soft_data[45]  east   124.572      M4
soft_data[44]  east   124.620      M4
soft_data[43]  east   124.668      M4
soft_data[42]  east   124.716      M4
soft_data[41]  east   124.764      M4
soft_data[40]  east   124.812      M4
soft_data[39]  east   124.860      M4
soft_data[38]  east   124.908      M4
soft_data[37]  east   124.956      M4
soft_data[36]  east   125.004      M4
soft_data[35]  east   125.052      M4
soft_data[34]  east   125.100      M4
soft_data[33]  east   125.148      M4
soft_data[32]  east   125.196      M4
soft_data[31]  east   125.244      M4
soft_data[30]  east   125.292      M4
soft_data[29]  east   125.340      M4
soft_data[28]  east   125.388      M4
soft_data[27]  east   125.436      M4
soft_data[26]  east   125.484      M4
soft_data[25]  east   125.532      M4
soft_data[24]  east   125.580      M4
soft_data[23]  east   125.628      M4
soft_data[22]  east   125.676      M4
soft_data[21]  east   125.724      M4
soft_data[20]  east   125.772      M4
soft_data[19]  east   125.820      M4
soft_data[18]  east   125.868      M4
soft_data[17]  east   125.916      M4
soft_data[16]  east   125.964      M4
soft_data[15]  east   126.012      M4
soft_data[14]  east   126.060      M4
soft_data[13]  east   126.108      M4
soft_data[12]  east   126.156      M4
soft_data[11]  east   126.204      M4
soft_data[10]  east   126.252      M4
soft_data[9]   east   126.300      M4
soft_data[8]   east   126.348      M4
soft_data[7]   east   126.396      M4
soft_data[6]   east   126.444      M4
soft_data[5]   east   126.492      M4
soft_data[4]   east   126.540      M4
soft_data[3]   east   126.588      M4
soft_data[2]   east   126.636      M4
soft_data[1]   east   126.684      M4
soft_data[0]   east   126.732      M4
soft_valid     east   126.780      M4
scan_out[15]   east   161.340      M4
scan_out[14]   east   161.388      M4
scan_out[13]   east   161.436      M4
scan_out[12]   east   161.484      M4
scan_out[11]   east   161.532      M4
scan_out[10]   east   161.580      M4
scan_out[9]    east   161.628      M4
scan_out[8]    east   161.676      M4
scan_out[7]    east   161.724      M4
scan_out[6]    east   161.772      M4
scan_out[5]    east   161.820      M4
scan_out[4]    east   161.868      M4
scan_out[3]    east   161.916      M4
scan_out[2]    east   161.964      M4
scan_out[1]    east   162.012      M4
scan_out[0]    east   162.060      M4
=============  =====  ===========  =====

.. generated by scripts/pin_table: vaasa_det end
