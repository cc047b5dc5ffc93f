Release 1.0
===========

The release run is one ``make signoff`` on a clean checkout of commit
2888034, with ``build/`` an empty folder, on this machine's four-thread
setting. It rebuilt both levels from RTL to GDS, ran the sign-off command on
each, then the project's own scripts, and printed one line a step::

    PASS  build-det_tile  62 s
    PASS  signoff-det_tile  1278 s  SIGNOFF PASS
    PASS  build-vaasa_det  48 s
    PASS  signoff-vaasa_det  2906 s  SIGNOFF PASS
    PASS  flat-timing  27 s
    PASS  scan-shift  257 s
    PASS  xcheck  1 s
    PASS  floorplan-det_tile  2 s
    PASS  floorplan-vaasa_det  6 s
    PASS  slvt-det_tile  1 s
    PASS  slvt-vaasa_det  1 s
    11 passed, 0 failed

The whole run took 4,589 s and ``make`` exited 0.

A first whole run, on a clean checkout of commit a32c415, had given the
same eleven passes (tile sign-off 1,235 s, top sign-off 3,057 s, 4,668 s
in all). The commits between the two moved the router's own commands out
of the layout scripts into hooks (``tools/README.rst``) and added two
measurement targets. The layouts did not change: both runs built a tile
``final.def`` of md5 28affbc8… and a top ``final.def`` of md5 58a415b2…,
and every figure of the two levels' sign-off reports is the same but the
simulator's run time. The GDS files of the two runs differ only in the
write timestamps of their library and cell records: KLayout's layout
comparison finds the tile's and the top's layouts identical.

``make handoff`` then ran in the same checkout on the release layouts:
all 11 readback checks passed, in 139 s, with the same lines as the
earlier hand-off run that ``runs/handoff.rst`` records. ``runs/handoff.rst`` lists the views and what each check
read.

Sign-off
--------

``runs/signoff/det_tile.txt`` and ``runs/signoff/vaasa_det.txt`` keep the
check lines of both levels. The figures below are from the two
``report.json`` files of the release run.

==========================================  ==================  ==================
figure                                      det_tile            vaasa_det
==========================================  ==================  ==================
verdict                                     SIGNOFF PASS, 28    SIGNOFF PASS, 30
                                            checks              checks
setup slack, worst mode and corner          +27.7 ps (SS)       +21.6 ps (SS)
hold slack, worst mode and corner           +6.9 ps (SS)        +6.2 ps (FF)
timed endpoints                             31,239              25,728
synthesized cells                           28,599              8,248
placed cells                                33,722              18,755
SLVT share of placed cells                  14.80%              14.11%
die                                         112.32 × 79.92 µm   495.28 × 246.84 µm
utilization of the core                     63.1%               68.0% with macros
wire                                        149,413 µm          337,727 µm
mean clock arrival SS / TT / FF             179.0 / 130.9 /     376.6 / 283.8 /
                                            104.2 ps            232.2 ps
port skew, func, SS (limit 35.45 ps)        3.8 ps              17.6 ps
clock slew at TT (limit 60 ps)              29.7 ps             28.8 ps
power on the workload, TT                   14.49 mW            278.6 mW (block)
static IR drop VDD / VSS                    0.22% / 0.18%       1.35% / 1.24%
                                            (limit 0.5%)        (limit 2.5%)
group interval at L = 4                     4,128 cycles        4,128 cycles
line and branch coverage                    100% / 99.07%       99.79% / 99.35%
mutants caught, all / control               30 of 30 / 17 of    30 of 30 / 20 of
                                            20                  20
==========================================  ==================  ==================

The top's power counts each det_tile with the 14.49 mW of the tile's own
run, as the power check states. Of the top's 278.6 mW, 269.1 mW are the
macros (the eight tiles and the 18 SRAMs) and 9.5 mW the top's own cells.

Own scripts
-----------

================  ==================================================================
step              result
================  ==================================================================
flat-timing       func SS setup +10.8 ps, hold +20.7 ps; func FF setup +107.5 ps,
                  hold +6.3 ps; shift SS setup +325.9 ps, hold +20.7 ps; shift FF
                  setup +339.6 ps, hold +6.3 ps
scan-shift        the tile's 4 chains alone (1,528 and 1,529 cycles), then all 36
                  chains of the top with the eight tiles' routed netlists: 32
                  through the tiles (1,532 and 1,533 cycles) and 4 of the top's
                  own flops (898 and 899), each with the inversion expected
xcheck            7,083 port edges of the top and 7,085 of the tile free of X after
                  reset
floorplan         tile: 60.4% of the core placed, 314 signal pins on the south edge,
                  M1 to M5; top: channels of 12.000 µm, chains of 898 and 899 flops
slvt              tile 14.80% of 33,722 cells, top 14.11% of 18,755 (limit 32%)
================  ==================================================================

Continuous integration
----------------------

``.ci/run`` on a clean clone with an empty ``HOME`` passed its 13 steps in
926 s at commit a32c415 and in 964 s at commit 3886c0c, whose code is the
release commit's. Both ran beside a whole sign-off run of the release, on
the same machine.

Not checked
-----------

- Sign-off's DRC ran its deck on a sample of windows: 36 of the tile's 96
  and 250 of the top's 1,250. Its LVS traces metal and vias to the cells'
  pins; the kit has no device-level LVS deck.
- The SRAMs have typical timing views only, so every path, power and IR
  figure that touches them is an estimate, and their layouts are empty
  cells in the GDS.
- The tile's rtl check proves 5,203 of 6,115 registers' next states; 912 of
  18,435 compare points rest on 20,000 random cycles.
- Sign-off's mutant runs use neither the bench's bound checkers nor its
  four-state runs, so three tile control mutants survive there (91, 95 and
  96); the bench catches 91 and 96 in every run and 95 in its four-state
  runs (``doc/verification.rst``).
- Crosstalk is not analysed. The router's cures against it on wires into
  and over the tiles are kept (``runs/closure.rst``).
- The top's typical SPEF of the hand-off is written but not read back.
