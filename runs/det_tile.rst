det_tile from placement to a routed layout
===========================================

These runs took the tile from its placed database through the clock tree,
global and detailed routing, fill, GDS and the routed views, and then through
the whole sign-off. They ran on commit 44a5e08 (the flow) and 9f58e34 (the
last sign-off) with the stage scripts that commit 400b8a3 added. Each stage is a make target (``cts-det_tile``,
``route-det_tile``, ``final-det_tile``, ``gds-det_tile``, ``views-det_tile``,
``equiv-det_tile``) and took under half a minute on four threads. The whole
chain from synthesis to GDS, views and the equivalence proof takes about four
minutes.

Stages
------

Slacks are the flow's worst over the slow and fast corners, with scan_en
free, as each stage's ``*_timing.rpt`` gives them. Placement is timed with
ideal clocks, later stages with the built tree.

================================  =========  ========  =========  ========  =====  ===========
stage                             setup WNS  TNS       hold WNS   overflow  DRC    cell area
================================  =========  ========  =========  ========  =====  ===========
placement                         +28.1 ps   0         n/a        0         n/a    5,173 µm²
clock tree, before repair         +2.2 ps    0         −16.7 ps   n/a       n/a    n/a
clock tree, after repair          +21.6 ps   0         +10.0 ps   n/a       n/a    5,383 µm²
global route, before repair       +23.0 ps   0         +7.0 ps    0         n/a    n/a
global route, after repair        +22.6 ps   0         +10.0 ps   0         n/a    5,406 µm²
detailed route (extracted)        +24.2 ps   0         +6.8 ps    0         0      5,406 µm²
sign-off rerun, func              +27.7 ps   0         +6.9 ps    n/a       0      5,373 µm²
================================  =========  ========  =========  ========  =====  ===========

Before the hold repair after the tree, 2,093 ps of hold TNS came mostly from
the scan paths, where each flop's QN drives the next flop's SI directly. The
repair added 1,483 hold buffers there and 405 more at global route. The
router's violations fell from 2,835 in its first pass to none, and its own
check on the final database finds none, nor any wiring fault. SLVT cells
are 14.8% of the 33,722 placed cells, against the specification's 32%.

The tree has 435 buffers from the south-edge clock pin, planned on M5
values, with a skew bound of 25 ps. The tree builder reported a latency of
194.9 to 207.8 ps, a skew of 12.8 ps, a largest slew at a register of
44.6 ps and 10,263 µm of wire (the log line stands in ``tools/logs.rst``).

Global routing on M2 to M5 ended with no overflow (272 tracks on 145 edges
after the first routes) and 213,002 µm of wire. Its tightest area, at
(46.7, 31.9) µm, was 96% of what detailed routing can fill, and no part of
the die was above 100%.

Repair cells
------------

The first placement repair had added about 7,700 cells of the fractional sizes
(``*xp*``), which synthesis is not allowed to use, 2,145 of them INVxp33
alone. The kit's platform bars them because their pins are the hardest to
reach. The tile's settings now give every stage the same list of cells that
repair may not add. Placement then read +28.1 ps in place of +45.6 ps, with
5,173 µm² of cells in place of 4,921 µm² (60% of the core against 57%). The
slack that this cost came back after the tree.

Sign-off
--------

The whole run failed on three checks. The ``structure`` check found drivers
that can fight on ``scan_out[0..3]``. The RTL ties each scan output low
through a buffer, and the stitch took the port off that net but left the tie
and buffer driving a net still named ``scan_out[N]``, so the DEF had two nets
of that name. The stitch now removes the dead tie and buffer chain. The
rerun's ``structure`` passed 6 of 6.

``gatesim`` failed all 20 items from the all-ones start: an assertion of the
top's H broadcast fired in cycle 0, before the reset had reached it.
Commit 9f58e34 arms the assertions only after a reset. The tile's synthesized
netlist came out the same from that commit, so the layout stands. The rerun
of the logic, layout, decks and timing groups with gatesim and the bench
passed all 22 checks that it ran::

    PASS  gatesim      20 of 20 items passed, 2042 s
    PASS  drc          3 of 3 items passed, 2114 s
    figures: ... cell_area_um2=5372.7 wire_length_um=1.4941e+05 power_mw=14.488 period_ns=0.709 setup_slack_ns=0.027731 hold_slack_ns=0.006867

The rerun's worst setup slack is at SS and its worst hold slack at SS too
(+8.0 ps at FF). Clock latency is 179 ps, skew 14 ps, the port registers lie
within 8 ps of the mean arrival and the worst clock-pin slew at typical is
29.7 ps against the 60 ps limit. The static drop is 0.22% against the
tile's 0.5%, at 14.5 mW of workload power.

``record`` failed because ``runs/signoff.csv`` has no row for det_tile yet.
It is the only row in ``signoff/pending`` for the tile.

While the whole run was going, a concurrent build of the views target
rebuilt the tile from placement with the stitch fix, so that run's later
checks read the new layout. The rerun read one build throughout.

Not checked
-----------

Lock, design, coverage and mutants were not run again after commit 9f58e34.
They passed in the whole run on the RTL before it, and that commit changes
assertions only. The DRC deck ran on 36 of the die's 96 windows. The rtl
check proves all but 912 of 18,435 compare points and covers those by 20,000
random cycles. The Liberty views are not compared with flat timing of the
tile inside the top, where hold inside a block has read 4 to 6 ps worse,
close to the 6.9 ps that the tile keeps.
