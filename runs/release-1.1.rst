Release 1.1
===========

Release 1.1 is signed off at both levels. After the first release run
below, the specification's die-area goals were set to release 1.1's frozen
outlines (det_tile at most 9,149 µm², vaasa_det at most 123,527 µm²), and
the pending list, which then held nothing that fails, was removed. No RTL,
constraint or layout script changed. One ``make signoff`` on a clean
checkout of commit 61d27af, with ``build/`` an empty folder, printed::

    PASS  build-det_tile  86 s
    PASS  signoff-det_tile  1654 s  SIGNOFF PASS
    PASS  build-vaasa_det  87 s
    PASS  signoff-vaasa_det  3856 s  SIGNOFF PASS
    PASS  flat-timing  37 s
    PASS  scan-shift  334 s
    PASS  xcheck  1 s
    PASS  floorplan-det_tile  3 s
    PASS  floorplan-vaasa_det  10 s
    PASS  slvt-det_tile  0 s
    PASS  slvt-vaasa_det  1 s
    11 passed, 0 failed

The run took 6,069 s, beside other work on the machine, and ``make`` exited
0. ``det_tile`` passed 28 checks and ``vaasa_det`` 30, ``levels`` and both
goals included. The run rebuilt the same layouts as the first release run
(tile ``final.def`` md5 d5d1db6a…, top e8aeb4b1…), so every figure below
holds for it unchanged: the two reports give the same slacks, cell counts,
power and IR drop, and flat timing, the scan shift and the SLVT shares
repeat to the digit. ``make handoff`` in the same checkout passed its 11
readback checks in 191 s. ``runs/signoff/`` keeps the check lines of both
reports.

First release run
-----------------

The first release run was one ``make signoff`` on a clean checkout of commit
80385f4, with ``build/`` an empty folder, on this machine's four-thread
setting. It rebuilt both levels from RTL to GDS, ran the sign-off command on
each, then the project's own scripts, and printed one line a step::

    PASS  build-det_tile  62 s
    PASS  signoff-det_tile  1391 s  SIGNOFF OPEN
    PASS  build-vaasa_det  62 s
    PASS  signoff-vaasa_det  3352 s  SIGNOFF OPEN
    PASS  flat-timing  29 s
    PASS  scan-shift  266 s
    PASS  xcheck  1 s
    PASS  floorplan-det_tile  2 s
    PASS  floorplan-vaasa_det  6 s
    PASS  slvt-det_tile  1 s
    PASS  slvt-vaasa_det  0 s
    11 passed, 0 failed

The whole run took 5,172 s and ``make`` exited 0. Both levels end SIGNOFF
OPEN, not PASS, on the two die-area rows of ``signoff/pending`` and nothing
else: the tile on its die-area goal, the top on its own die-area goal and
on ``levels``, which reads the tile's run and leaves the top open while the
tile is open on a row listed at the tile's level.

The run rebuilt exactly the layouts on which the levels' figures had been
recorded: the tile's ``final.def`` (md5 d5d1db6a…) and the top's
(md5 e8aeb4b1…) equal those of the working builds from which
``runs/signoff.csv`` was written. The record of the change, with the runs
that set the outlines, is ``runs/regfile.rst``; release 1.0's run is
``runs/release-1.0.rst``.

``make handoff`` then ran in the same checkout on the release layouts: all
11 readback checks passed in 147 s. The tile's views read 111.456 × 82.08 µm
with 316 pins, and the Liberty views match the layout within 0.67 ps at
every corner; the top's netlist and constraints link 18,505 instances and
time at SS setup +10.1 ps and FF hold +3.9 ps, within 1.0 ps of the source
run. ``runs/handoff.rst`` lists the views and what each check read.

Sign-off
--------

``runs/signoff/det_tile.txt`` and ``runs/signoff/vaasa_det.txt`` keep the
check lines of both levels and both runs. The figures below are from the
two ``report.json`` files of the first release run, and the sign-off run
gave the same.

==========================================  ==================  ==================
figure                                      det_tile            vaasa_det
==========================================  ==================  ==================
verdict at 61d27af                          SIGNOFF PASS, 28    SIGNOFF PASS, 30
                                            passed              passed
verdict at 80385f4                          SIGNOFF OPEN, 27    SIGNOFF OPEN, 28
                                            passed, die area    passed, die area
                                            open                and levels open
setup slack, worst mode and corner          +31.7 ps (SS)       +9.1 ps (SS)
hold slack, worst mode and corner           +9.5 ps (FF)        +4.0 ps (FF)
timed endpoints                             31,386              25,728
synthesized cells                           30,620              8,255
placed cells                                36,050              18,479
SLVT share of placed cells                  11.04%              16.65%
die                                         111.456 × 82.08 µm  491.824 × 251.16 µm
utilization of the core                     64.2%               68.4% with macros
wire                                        159,518 µm          336,341 µm
mean clock arrival SS / TT / FF             195.0 / 144.3 /     418.2 / 321.2 /
                                            116.0 ps            266.3 ps
port skew, func, SS (limit 35.45 ps)        6.8 ps              18.3 ps
clock slew at TT (limit 60 ps)              30.9 ps             29.0 ps
power on the workload, TT                   14.55 mW            278.9 mW (block)
static IR drop VDD / VSS                    0.18% / 0.16%       1.36% / 1.21%
                                            (limit 0.5%)        (limit 2.5%)
group interval at L = 4                     4,128 cycles        4,128 cycles
line and branch coverage                    100% / 99.07%       99.79% / 99.35%
mutants caught, all / control               30 of 30 / 17 of    30 of 30 / 20 of
                                            20                  20
clock tree buffers                          442                 374 + 18 SRAM
==========================================  ==================  ==================

The top's power counts each det_tile with the 14.55 mW of the tile's own
run, as the power check states. Of the top's 278.9 mW, 269.6 mW are the
macros (the eight tiles and the 18 SRAMs) and 9.3 mW the top's own cells.
The clock tree buffers are the instances that the tree builder named
``clkbuf*`` in each level's ``final.def``, and at the top the 18 buffers
that clock the SRAMs; release 1.0 had 435 in the tile and 410 + 18 at the
top.

Own scripts
-----------

================  ==================================================================
step              result
================  ==================================================================
flat-timing       func SS setup +5.6 ps, hold +21.6 ps; func FF setup +96.5 ps,
                  hold +4.8 ps; shift SS setup +325.1 ps, hold +21.6 ps; shift FF
                  setup +339.2 ps, hold +4.8 ps
scan-shift        the tile's 4 chains alone (1,536 and 1,537 cycles), then all 36
                  chains of the top with the eight tiles' routed netlists: 32
                  through the tiles (1,540 and 1,541 cycles) and 4 of the top's
                  own flops (898 and 899), each with the inversion expected
xcheck            7,083 port edges of the top and 7,085 of the tile free of X after
                  reset
floorplan         tile: 59.1% of the core placed, 314 signal pins on the south edge,
                  M1 to M5; top: channels of 12.000 µm, chains of 898 and 899 flops
slvt              tile 11.04% of 36,050 cells, top 16.65% of 18,479 (limit 32%)
================  ==================================================================

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 80385f4 with an empty ``HOME``
passed its 14 steps in 1,058 s, beside the release run's tile sign-off on
the same machine. The new step is ``regfile``, the unit-level run of the
register file (17 s).

Not checked
-----------

- Sign-off's DRC ran its deck on a sample of windows: 36 of the tile's 108
  and 260 of the top's 1,300. Its LVS traces metal and vias to the cells'
  pins; the kit has no device-level LVS deck.
- The SRAMs have typical timing views only, so every path, power and IR
  figure that touches them is an estimate, and their layouts are empty
  cells in the GDS.
- The tile's rtl check leaves 909 of 18,478 compare points to 20,000
  random cycles.
- Sign-off's mutant runs use neither the bench's bound checkers nor its
  four-state runs, so three tile control mutants survive there (91, 95 and
  96), as at release 1.0.
- At L = 4 the lane trees' legs outside each lane's own layers are reached
  only by the unit-level run of the register file, not from the tile's
  ports, where the sequencer's address bits are constant.
- Crosstalk is not analysed. The router's cures against it on wires into
  and over the tiles are kept (``runs/closure.rst``).
- The top's typical SPEF of the hand-off is written but not read back.
