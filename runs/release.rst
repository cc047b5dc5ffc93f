Release 1.6
===========

Release 1.6 builds both levels to published clock insertion budgets
(``clock.rst``) and gives the tile's pin register banks and the top's scan
pipeline stages clock gates of their own (``gates.rst``). The tile, the top
and the τ floor ECO were laid out again from synthesis.

First run
---------

The first ``make signoff`` ran on a clean clone of commit 5dd793f, with
``build/`` an empty folder, on the four-thread setting::

    PASS  build-det_tile  156 s
    PASS  signoff-det_tile  1561 s  SIGNOFF OPEN
    PASS  build-vaasa_det  104 s
    FAIL  signoff-vaasa_det  3129 s  SIGNOFF FAIL
    PASS  build-vaasa_det_eco  41 s

The tile passed 27 checks and its ``goals`` check was open on the listed
power goal, 13.986 mW against 13.27 mW. The top passed 28 checks, had
``levels`` open for the tile's goal, and failed ``record`` on one figure::

    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 274.12, recorded as 280.72 (within 5.61)

The top's power row in ``signoff.csv`` was still the one that release 1.4's
whole run had written. Release 1.5's run read 275.88 mW and passed within
2%, and the gates and the new tile took 1.76 mW more off. The partial
record runs before this run renewed every row but power. The run was
stopped during the ECO's sign-off. ``signoff run ... --only power
--record`` on its layouts then wrote 274.12 mW for the top and for the ECO
(commit aa4bcdb). A first try of the ECO's row in another checkout, which
held no sign-off report of the tile, counted the tiles at their Liberty's
figure, none, and wrote 162.23 mW, so it was not used.

A second run on a clean clone of aa4bcdb followed.

Second run
----------

The second ``make signoff`` ran on a clean clone of commit aa4bcdb, with
``build/`` an empty folder, on the four-thread setting::

    PASS  build-det_tile  135 s
    PASS  signoff-det_tile  1571 s  SIGNOFF OPEN
    PASS  build-vaasa_det  139 s
    PASS  signoff-vaasa_det  3256 s  SIGNOFF OPEN
    PASS  build-vaasa_det_eco  38 s
    PASS  signoff-vaasa_det_eco  2947 s  SIGNOFF OPEN
    PASS  flat-timing  38 s
    PASS  flat-timing-eco  43 s
    PASS  balance-check  35 s
    PASS  balance-check-eco  36 s
    PASS  scan-shift  252 s
    PASS  scan-shift-eco  272 s
    PASS  scan-capture  12 s
    PASS  xcheck  0 s
    PASS  eco-xcheck  8 s
    PASS  eco-midreset  55 s
    PASS  eco-floor  6 s
    PASS  slicer-sum  0 s
    PASS  sequencer-unit  1 s
    PASS  regfile-write  0 s
    PASS  residual-unit  0 s
    PASS  pin-gates  2 s
    PASS  equiv-vaasa_det_eco  7 s
    PASS  floorplan-det_tile  2 s
    PASS  floorplan-vaasa_det  12 s
    PASS  floorplan-vaasa_det_eco  50 s
    PASS  slvt-det_tile  1 s
    PASS  slvt-vaasa_det  1 s
    PASS  slvt-vaasa_det_eco  4 s
    29 passed, 0 failed

The steps took 8,923 s in all (2 h 29 min), and ``make`` exited 0. Every
level ends SIGNOFF OPEN, and nothing failed. ``det_tile`` passed 27
checks, and its ``goals`` check is open on the power goal, 13.986 mW
against 13.27 mW, which ``signoff/pending`` lists. ``vaasa_det`` passed 29
and ``vaasa_det_eco`` 30, ``record`` and all goals included. At both tops
the one open check is ``levels``, which reads the tile's report as OPEN.
The tile's and the top's figures equal the first run's.

==========================================  ==================  ==================  ==================
figure                                      det_tile            vaasa_det           vaasa_det_eco
==========================================  ==================  ==================  ==================
verdict, checks passed                      OPEN, 27            OPEN, 29            OPEN, 30
open check                                  goals (power_mw)    levels              levels
setup slack, worst mode and corner          +10.0 ps (SS)       +6.3 ps (SS)        +6.3 ps (SS)
hold slack, worst mode and corner           +7.6 ps (FF)        +3.4 ps (FF)        +3.4 ps (FF)
placed cells                                35,786              18,972              18,977
synthesized cells                           30,865              8,343               8,355 (patched RTL)
ECO: cells added, removed, moved;           n/a                 n/a                 5, 0, 0; 21
nets rerouted
mean clock arrival SS / TT / FF             227.9 / 166.9 /     452.8 / 346.1 /     452.8 / 346.1 /
                                            132.4 ps            286.2 ps            286.2 ps
port skew (limit 35.45 ps)                  17.7 ps             32.2 ps             32.2 ps
clock slew at TT (limit 60 ps)              39.6 ps             39.6 ps             39.6 ps
wire                                        162,696 µm          341,889 µm          341,949 µm
power on the workload, TT                   13.986 mW           274.12 mW (block)   274.12 mW (block)
static IR drop VDD / VSS                    0.13% / 0.13%       1.36% / 1.21%       1.36% / 1.21%
coverage, lines and branches                100%, 99.07%        99.39%, 99.35%      99.39%, 99.35%
mutants, all and control                    30 of 30, 17 of 20  30 of 30, 20 of 20  30 of 30, 20 of 20
==========================================  ==================  ==================  ==================

The tile's worst setup path is inside lane 0 (``v[3]`` to ``re_low_b[18]``)
and its worst hold end ``u_residual.onsager_re_high[20]``, from
``slice_q[40]``. The top's worst setup end is ``obs_data[43]`` into
``u_parser.in_data_q[43]`` and its worst hold end ``u_hfeed.u_bcast.hb_data[5]``.

Flat timing of both tops with the eight routed tiles reads func SS setup
+3.4 ps and FF hold +3.1 ps. The balance check of both tops passes 25 of
25 figures, with the block at 451.9, 344.3 and 284.0 ps and every group
between 14.0 ps before and 6.3 ps after the tiles.

``make block-power`` on the ECO's report and the tile's::

    8 tiles, 8 × 13.986 mW                              111.89         111.89
    top's own cells                                       8.99           8.99
    18 SRAMs, their Liberty views                       101.25
    18 SRAMs, full rate (6 × 2 + 4 × 3 + 8 × 3.5 mW)     52.00          52.00
    block                                               274.12         172.88

``make handoff`` in the same checkout then read back 10 of 11 views. The
tile's LEF, GDS, pin table and Liberty views at every corner passed (within
0.72 ps of the routed tile), and so did the top's LEF, GDS, pin table and
its netlist with the shift constraints (19,003 instances linked, within
1.0 ps of the source). The netlist with the func constraints failed::

    FAIL  vaasa_det netlist and func constraints  128 unconstrained endpoints, such as {scan_out[0]} {scan_out[10]} {scan_out[11]}

The scan pipeline's registers, whose gates open on scan_en alone, get no
clock under the func constraints' case analysis. Sign-off's
``constrained`` check passed on the same constraints; the readback's own
check did not accept them. Traced afterwards on the same hand-off, the 128
endpoints are the pipeline's: scan_out[0] to scan_out[31], the tiles' 32
scan_in pins and the D pins of the 64 second-stage registers, each static
in func and timed in shift. The readback now counts endpoints that the
mode's case analysis holds static apart, and fails on any other and on a
static one outside the scan pipeline (commit b8425c9, ``handoff.rst``,
section Release 1.6). ``make handoff`` became the last step of ``make
signoff`` (commit 827a75f), and a third run followed.

Release run
-----------

The third ``make signoff`` ran on a clean clone of commit 827a75f, with
``build/`` an empty folder, on the four-thread setting::

    PASS  build-det_tile  161 s
    PASS  signoff-det_tile  1719 s  SIGNOFF OPEN
    PASS  build-vaasa_det  147 s
    PASS  signoff-vaasa_det  3717 s  SIGNOFF OPEN
    PASS  build-vaasa_det_eco  49 s
    PASS  signoff-vaasa_det_eco  3270 s  SIGNOFF OPEN
    PASS  flat-timing  34 s
    PASS  flat-timing-eco  42 s
    PASS  balance-check  36 s
    PASS  balance-check-eco  41 s
    PASS  scan-shift  261 s
    PASS  scan-shift-eco  281 s
    PASS  scan-capture  10 s
    PASS  xcheck  0 s
    PASS  eco-xcheck  8 s
    PASS  eco-midreset  56 s
    PASS  eco-floor  6 s
    PASS  slicer-sum  0 s
    PASS  sequencer-unit  1 s
    PASS  regfile-write  0 s
    PASS  residual-unit  0 s
    PASS  pin-gates  1 s
    PASS  equiv-vaasa_det_eco  7 s
    PASS  floorplan-det_tile  3 s
    PASS  floorplan-vaasa_det  13 s
    PASS  floorplan-vaasa_det_eco  37 s
    PASS  slvt-det_tile  1 s
    PASS  slvt-vaasa_det  1 s
    PASS  slvt-vaasa_det_eco  4 s
    PASS  handoff  170 s
    30 passed, 0 failed

The steps took 10,076 s in all (2 h 48 min), and ``make`` exited 0. The
tile's and the ECO's routed DEF files have the same digests as the second
run's (bb9b9ee8… and 461ffe17…). Every figure of the three sign-off
reports equals the second run's but the RTL simulation's time, and so do
the logs of the flat timing, balance, scan shift and capture, floorplan,
pin-gates and SLVT steps apart from their times. The table of the second
run above therefore holds for this one, and ``make block-power`` in this
checkout gives the same 274.12 and 172.88 mW. ``runs/signoff/release-1.6.txt``
holds each level's verdict lines and the readback.

The hand-off read back 11 of 11 views. The two lines that changed::

    PASS  vaasa_det netlist and func constraints  19003 instances linked (8 det_tile, 18 SRAMs), no unconstrained endpoint that can change (128 static in func, such as {scan_out[0]} {scan_out[10]}), slow setup 7.3 hold 16.0 ps, fast setup 94.8 hold 3.8 ps (source within 1.0 ps)
    PASS  vaasa_det netlist and shift constraints  19003 instances linked (8 det_tile, 18 SRAMs), no unconstrained endpoint that can change (none static), slow setup 324.8 hold 16.0 ps, fast setup 339.1 hold 3.8 ps (source within 1.0 ps)

Continuous integration passed 30 of 30 steps on a clean clone of the same
commit with an empty ``HOME``, 1,758 s in its steps.

Not checked
-----------

- Sign-off's DRC ran its deck on a sample of windows, and its LVS traces
  metal and vias to the cells' pins; the kit has no device-level LVS deck.
- The SRAMs have typical timing views only, so every path, power and IR
  figure that touches them is an estimate, and their layouts are empty
  cells in the GDS.
- Crosstalk is not analysed, and the top's typical SPEF is read by no
  check.
- No ATPG was run on the gated scan pipeline.
