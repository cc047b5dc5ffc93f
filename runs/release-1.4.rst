Release 1.4
===========

Release 1.4 puts a floor of 1 on the τ field of the soft word, made as an
ECO on release 1.3's routed top (``eco.rst``). The release run is one
``make signoff`` on a clean checkout of commit f964707, with ``build/`` an
empty folder, on this machine's four-thread setting, beside a CI run of the
same commit::

    PASS  build-det_tile  71 s
    PASS  signoff-det_tile  1418 s  SIGNOFF PASS
    PASS  build-vaasa_det  70 s
    PASS  signoff-vaasa_det  3309 s  SIGNOFF PASS
    PASS  frozen-layouts  13 s
    PASS  build-vaasa_det_eco  40 s
    PASS  signoff-vaasa_det_eco  2920 s  SIGNOFF PASS
    PASS  flat-timing  24 s
    PASS  flat-timing-eco  26 s
    PASS  scan-shift  224 s
    PASS  scan-shift-eco  278 s
    PASS  scan-capture  8 s
    PASS  xcheck  1 s
    PASS  eco-xcheck  6 s
    PASS  eco-midreset  40 s
    PASS  eco-floor  5 s
    PASS  equiv-vaasa_det_eco  5 s
    PASS  floorplan-det_tile  2 s
    PASS  floorplan-vaasa_det  10 s
    PASS  floorplan-vaasa_det_eco  39 s
    PASS  slvt-det_tile  0 s
    PASS  slvt-vaasa_det  1 s
    PASS  slvt-vaasa_det_eco  3 s
    23 passed, 0 failed

The run took 8,513 s and ``make`` exited 0. ``det_tile`` passed 28
checks, release 1.3's ``vaasa_det`` 30, and ``vaasa_det_eco`` 31, its
``frozen`` check, ``levels``, ``record`` and all six goals included
(``signoff/vaasa_det_eco.txt``).

``make handoff`` in the same checkout then passed 11 of 11 readback checks
in 135 s from the ECO's top and the tile, with no document written again
after the run. The ECO's netlist and constraints link 19,022 instances and
time at SS setup +22.3 ps and FF hold +8.2 ps, within 1.0 ps of the source
run, and the constraints name the same reference register as release
1.3's (``u_rfeed.y_addr_q[13]``).

Frozen levels
-------------

The run rebuilt the tile and release 1.3's top from RTL and compared them
with release 1.3's release run (``make frozen-layouts``):

=========================  ================  ==================================  ==========
file                       compared by       digest                              release 1.3
=========================  ================  ==================================  ==========
det_tile final.def         MD5               fc01b446b57b2629a31e86824cbe8ba5    equal
det_tile final.gds         dates zeroed      fd78ccefa7e30072beebb7f690bf6ee8    equal
vaasa_det final.def        MD5               0262f2300252a5a839fdf63213e518e1    equal
vaasa_det final.gds        dates zeroed      bea6107b235015041d13cfa00cfd2acc    equal
=========================  ================  ==================================  ==========

The frozen top's sign-off figures are release 1.3's (setup +24.1 ps, hold
+5.8 ps, 18,991 placed cells, 280.72 mW). The ECO's final DEF has MD5
7e4c79d8c68cfac045aafad6cd646993 and its GDS the date-free digest
4d98c6f61f17ce5cd6c21d50bcb21bf1, the same DEF as the working build on
which ``eco.rst`` was measured and as CI's clean build.

Sign-off
--------

==========================================  ==================  ==================  ==================
figure                                      det_tile            vaasa_det (1.3)     vaasa_det_eco
==========================================  ==================  ==================  ==================
verdict, checks passed                      PASS, 28            PASS, 30            PASS, 31
setup slack, worst mode and corner          +26.8 ps (SS)       +24.1 ps (SS)       +22.2 ps (SS)
hold slack, worst mode and corner           +8.4 ps (FF)        +5.8 ps (FF)        +5.4 ps (FF)
placed cells                                36,256              18,991              18,996
synthesized cells                           30,860              8,257               8,271 (patched RTL)
frozen: cells added, removed, moved;        n/a                 n/a                 5, 0, 0; 21
nets rerouted
mean clock arrival SS / TT / FF             195.0 / 143.0 /     408.5 / 307.9 /     408.5 / 307.9 /
                                            113.9 ps            251.8 ps            251.8 ps
port skew, func, SS (limit 35.45 ps)        5.7 ps              22.2 ps             22.0 ps
clock slew at TT (limit 60 ps)              30.2 ps             30.5 ps             30.5 ps
wire                                        161,559 µm          344,017 µm          344,081 µm
power on the workload, TT                   14.75 mW            280.72 mW (block)   280.72 mW (block)
static IR drop VDD / VSS                    0.17% / 0.18%       1.36% / 1.21%       1.36% / 1.21%
coverage, lines and branches                100%, 99.07%        99.79%, 99.35%      99.79%, 99.35%
mutants, all and control                    30 of 30, 17 of 20  30 of 30, 20 of 20  30 of 30, 20 of 20
==========================================  ==================  ==================  ==================

The ECO level's bench, gatesim, coverage and mutant checks ran on the
patched RTL and the regenerated cases. Its worst setup path is the frozen
top's, ``obs_data[63]`` to ``u_parser.in_data_q[63]``, and its worst hold
end is ``scan_in[14]`` to ``u_scan_in_pipe.near_source_q[14]``. Both read
lower than in release 1.3 because sign-off chose another reference
register for the port budgets (``eco.rst``).

The tile's rows in ``runs/signoff.csv`` still held release 1.1's figures,
which the record check passed within its 2%. After the run, ``signoff run
signoff/det_tile.toml --only ... --record`` on the run's build renewed them
with the figures above (commit 813ce86). The two top levels' rows were
already this layout's.

Own scripts
-----------

=======================  ===========================================================
step                     result
=======================  ===========================================================
frozen-layouts           4 of 4 files equal to release 1.3's
flat-timing,             both tops the same: func SS setup +17.6 ps, hold +15.9 ps;
flat-timing-eco          func FF setup +108.2 ps, hold +8.0 ps; shift SS setup
                         +325.1 ps; shift FF setup +339.2 ps, hold +8.0 ps
scan-shift,              the tile's 4 chains, then all 36 chains of each top with the
scan-shift-eco           eight routed tiles, each with the inversion expected
scan-capture             the lane read ports on the routed tile, 256 of 256 reads
xcheck, eco-xcheck       the four-state reset check on release 1.3's RTL and on the
                         patched RTL
eco-midreset             release 1.3's RTL against the regenerated cases: 256
                         mismatches in collision and the three reset_start runs, 358
                         in reset_mid, each in bit 8 of the first 256 words; the
                         patched RTL passes all five
eco-floor                1,024 words through the patched collector, 139 with τ = 0,
                         every field right
equiv-vaasa_det_eco      the ECO's netlist equivalent to the patched RTL
floorplan                both tops: 257 of 257 pins equal to the integration notes,
                         181 port registers within 15 µm of their pins; the ECO's
                         abstract byte-equal to release 1.3's
slvt                     tile 11.38%, release 1.3 top 16.26%, ECO 16.27% (limit 32%)
=======================  ===========================================================

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit f964707 with an empty ``HOME``
passed its 22 steps in 1,218 s, beside the release run on the same
machine. It now runs the ECO level's lock, design and bench checks on the
patched copy, the midreset and τ floor tests, the frozen layout check, the
ECO stage, its pin check and its equivalence. A first CI run at 662990e
failed the frozen layout check on the top's GDS, because in one make the
top's GDS was written before the tile's and held the tiles as empty cells.
CI now builds the tile in a make of its own first (commit 0dfb1fe). Once
the records had landed, the same run on commit d05371c passed 22 of 22 in
1,169 s.

Not checked
-----------

- Sign-off's DRC ran its deck on a sample of windows (260 of each top's
  1,300). Its LVS traces metal and vias to the cells' pins; the kit has no
  device-level LVS deck.
- The SRAMs have typical timing views only, so every path, power and IR
  figure that touches them is an estimate, and their layouts are empty
  cells in the GDS.
- Crosstalk is not analysed, and the top's typical SPEF is read by no
  check.
- Sign-off's mutants drew none in the τ floor's lines. The collector's unit
  bench and the equivalence proofs cover them.
