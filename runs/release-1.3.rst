Release 1.3
===========

Release 1.3 fixes every pin of the top at a computed place, with the port
registers at their pins, and checks every routed pin against the table in
the integration notes (``runs/pins.rst``). The release run is one ``make
signoff`` on a clean checkout of commit cc77895, with ``build/`` an empty
folder, on this machine's four-thread setting, beside a CI run of the same
commit::

    PASS  build-det_tile  92 s
    PASS  signoff-det_tile  1776 s  SIGNOFF PASS
    PASS  build-vaasa_det  88 s
    PASS  signoff-vaasa_det  3603 s  SIGNOFF PASS
    PASS  flat-timing  33 s
    PASS  scan-shift  320 s
    PASS  scan-capture  11 s
    PASS  xcheck  1 s
    PASS  floorplan-det_tile  2 s
    PASS  floorplan-vaasa_det  13 s
    PASS  slvt-det_tile  0 s
    PASS  slvt-vaasa_det  1 s
    12 passed, 0 failed

The run took 5,940 s and ``make`` exited 0. ``det_tile`` passed 28 checks
and ``vaasa_det`` 30, ``levels`` and both die-area goals included. The
floorplan step of the top now also ran the pin check::

    PASS  pin table vaasa_det in doc/integration.rst  equals the pins of build/vaasa_det/final.def, 257 pins compared
    PASS  pin table check on build/vaasa_det/final.def  fails on obs_data[17] moved, scan_in[35] removed and scan_out[0] renamed
    PASS  181 flops behind 183 ports within 15 µm of their pins

``make handoff`` in the same checkout then passed 11 of 11 readback checks
in 172 s, with no document written again after the run: the top's LEF has
its 257 signal pins where the integration notes list them. The top's
netlist and constraints link 19,017 instances and time at SS setup
+22.3 ps and FF hold +8.2 ps, within 1.0 ps of the source run.

Tile untouched
--------------

The tile was rebuilt from RTL in the run and came out as release 1.2's:

==================================  ==================================  ==================================
file                                release 1.2 run (f0224b0)           release 1.3 run (cc77895)
==================================  ==================================  ==================================
det_tile final.def, MD5             fc01b446b57b2629a31e86824cbe8ba5    fc01b446b57b2629a31e86824cbe8ba5
det_tile final.gds, MD5             b75f8c3946d4fb58aa900264948004e6    b11f9cf8e7be3c05fdca162a7b7c1486
det_tile final.gds, dates zeroed    fd78ccefa7e30072beebb7f690bf6ee8    fd78ccefa7e30072beebb7f690bf6ee8
==================================  ==================================  ==================================

The DEF is byte-equal. The GDS is not: the GDS writer stamps the time of
writing into each library and structure record, and ``scripts/gds_digest``,
which zeroes those dates, gives the same digest for both. The tile's
sign-off figures are release 1.2's except the simulator's run time. The
top's final DEF (MD5 0262f2300252a5a839fdf63213e518e1) is the same as the
working build's on which ``runs/pins.rst`` was measured and as CI's clean
build.

Sign-off
--------

``runs/signoff/det_tile.txt`` and ``runs/signoff/vaasa_det.txt`` keep the
check lines of both levels. The figures below are from the two
``report.json`` files of the release run.

==========================================  ==================  ==================
figure                                      det_tile            vaasa_det
==========================================  ==================  ==================
verdict                                     SIGNOFF PASS, 28    SIGNOFF PASS, 30
                                            passed              passed
setup slack, worst mode and corner          +26.8 ps (SS)       +24.1 ps (SS)
hold slack, worst mode and corner           +8.4 ps (FF)        +5.8 ps (FF)
timed endpoints                             31,455              25,728
synthesized cells                           30,860              8,257
placed cells                                36,256              18,991
SLVT share of placed cells                  11.38%              16.26%
die                                         111.456 × 82.08 µm  491.824 × 251.16 µm
wire                                        161,559 µm          344,017 µm
mean clock arrival SS / TT / FF             195.0 / 143.0 /     408.5 / 307.9 /
                                            113.9 ps            251.8 ps
port skew, func, SS (limit 35.45 ps)        5.7 ps              22.2 ps
clock slew at TT (limit 60 ps)              30.2 ps             30.5 ps
power on the workload, TT                   14.75 mW            280.7 mW (block)
static IR drop VDD / VSS                    0.17% / 0.18%       1.36% / 1.21%
                                            (limit 0.5%)        (limit 2.5%)
group interval at L = 4                     4,128 cycles        4,128 cycles
clock tree buffers                          518                 393 + 18 SRAM
hold buffers                                n/a                 1,809
==========================================  ==================  ==================

Coverage and mutants, measured again in the run, are as at release 1.2 (tile 100% and
99.07%, top 99.79% and 99.35%; tile 30 of 30 and 17 of 20, top 30 of 30
and 20 of 20). The top's worst setup path runs from ``obs_data[63]`` to
``u_parser.in_data_q[63]`` with five hold buffers (108.9 ps) and +24.1 ps;
its worst hold end is ``scan_in[14]`` to
``u_scan_in_pipe.near_source_q[14]`` at +5.8 ps, a path that the port hold
trim left at the flow's 8 ps. Of the 1,809 hold buffers (``make
hold-census``), 723 pad D pins whose worst hold path starts at an input
port, 224 sit before output ports and 55 at SRAM inputs.

Own scripts
-----------

================  ==================================================================
step              result
================  ==================================================================
flat-timing       func SS setup +17.6 ps, hold +15.9 ps; func FF setup +108.2 ps,
                  hold +8.0 ps; shift SS setup +325.1 ps, hold +15.9 ps; shift FF
                  setup +339.2 ps, hold +8.0 ps
scan-shift        the tile's 4 chains alone (1,540 and 1,541 cycles), then all 36
                  chains of the top with the eight tiles' routed netlists: 32
                  through the tiles (1,544 and 1,545 cycles) and 4 of the top's
                  own flops (898 and 899), each with the inversion expected
scan-capture      64 patterns on the routed tile: 192 lane reads outside the lanes'
                  layers and 64 inside, none missed, no unknown bit
floorplan         top: channels of 12.000 µm, chains of 898 and 899 flops, 257 of
                  257 pins equal to the integration notes, the pin check seen to
                  fail on a pin moved by one track, 181 port registers within
                  15 µm of their pins
slvt              tile 11.38% of 36,256 cells, top 16.26% of 18,991 (limit 32%)
================  ==================================================================

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit cc77895 with an empty ``HOME``
passed its 15 steps in 1,278 s, beside the release run on the same
machine. Its ``flow-ci`` step now includes the pin check, and its clean
build gave the same final DEFs as the release run. Once the records had
landed, the same run on commit 95f851d passed 15 of 15 in 1,140 s.

Not checked
-----------

- Sign-off's DRC ran its deck on a sample of windows (260 of the top's
  1,300). Its LVS traces metal and vias to the cells' pins; the kit has no
  device-level LVS deck.
- The SRAMs have typical timing views only, so every path, power and IR
  figure that touches them is an estimate, and their layouts are empty
  cells in the GDS.
- Sign-off's mutant runs leave three tile control mutants alive (91, 95 and
  96), as at release 1.1.
- No ATPG was run, and the scan capture run covers the lane read ports at
  L = 4 only.
- Sign-off's rtl check compares at scan_en = 0 only; crosstalk is not
  analysed; the top's typical SPEF of the hand-off is written but not read
  back.
- The top's own chains begin and end up to 129 µm from their scan pins.
