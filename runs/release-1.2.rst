Release 1.2
===========

Release 1.2 gives every lane read port of the tile an address register of
its own, so that scan reaches every leg of the lane read trees
(``runs/address.rst``). The release run is one ``make signoff`` on a clean
checkout of commit f0224b0, with ``build/`` an empty folder, on this
machine's four-thread setting, beside a CI run of the same commit::

    PASS  build-det_tile  112 s
    PASS  signoff-det_tile  1714 s  SIGNOFF PASS
    PASS  build-vaasa_det  95 s
    PASS  signoff-vaasa_det  3699 s  SIGNOFF PASS
    PASS  flat-timing  43 s
    PASS  scan-shift  321 s
    PASS  scan-capture  10 s
    PASS  xcheck  0 s
    PASS  floorplan-det_tile  3 s
    PASS  floorplan-vaasa_det  9 s
    PASS  slvt-det_tile  1 s
    PASS  slvt-vaasa_det  1 s
    12 passed, 0 failed

The run took 6,008 s and ``make`` exited 0. ``det_tile`` passed 28 checks
and ``vaasa_det`` 30, ``levels`` and both die-area goals included. The new
step, ``scan-capture``, loaded every entry into every lane operand register
of the routed tile from addresses outside the lane's layers (64 patterns,
192 and 64 reads, none missed).

``make handoff`` in the same checkout first passed 10 of its 11 readback
checks: the top's pin table in ``doc/integration.rst`` no longer matched
the routed top, whose pins follow placement. The table was written again
by ``scripts/pin_table`` from the release layout (commit 0417963, which
changes only documents), and ``make handoff`` in the same checkout and
build folder, at that commit, then passed 11 of 11. The top's netlist and
constraints link 18,827 instances and time at SS setup +11.9 ps and FF
hold +7.3 ps, within 1.0 ps of the source run, and the tile's Liberty
views match the layout within 0.62 ps at every corner.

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
setup slack, worst mode and corner          +26.8 ps (SS)       +9.9 ps (SS)
hold slack, worst mode and corner           +8.4 ps (FF)        +6.1 ps (FF)
timed endpoints                             31,455              25,728
synthesized cells                           30,860              8,257
placed cells                                36,256              18,801
registers                                   6,163               3,725
SLVT share of placed cells                  11.38%              16.60%
die                                         111.456 × 82.08 µm  491.824 × 251.16 µm
utilization of the core                     64.4%               68.5% with macros
wire                                        161,559 µm          335,992 µm
mean clock arrival SS / TT / FF             195.0 / 143.0 /     419.7 / 317.1 /
                                            113.9 ps            259.4 ps
port skew, func, SS (limit 35.45 ps)        5.7 ps              19.2 ps
clock slew at TT (limit 60 ps)              30.2 ps             24.5 ps
power on the workload, TT                   14.75 mW            280.7 mW (block)
static IR drop VDD / VSS                    0.17% / 0.18%       1.36% / 1.21%
                                            (limit 0.5%)        (limit 2.5%)
group interval at L = 4                     4,128 cycles        4,128 cycles
line and branch coverage                    100% / 99.07%       99.79% / 99.35%
mutants caught, all / control               30 of 30 / 17 of    30 of 30 / 20 of
                                            20                  20
clock tree buffers                          518                 423 + 18 SRAM
hold buffers                                n/a                 1,829
==========================================  ==================  ==================

The top's power counts each det_tile with the 14.75 mW of the tile's own
run. Of the top's 280.7 mW, 271.3 mW are the macros (the eight tiles and
the 18 SRAMs) and 9.4 mW the top's own cells. Clock tree buffers are the
instances named ``clkbuf*`` in each level's ``final.def``, and hold buffers
those named ``hold*``.

The top's worst setup path runs from ``obs_data[51]`` to
``u_parser.in_data_q[51]``, as at release 1.1: those registers are clocked
late against the mean arrival from which the observation inputs' budget
counts, and their hold buffers take setup from the same paths.

Own scripts
-----------

================  ==================================================================
step              result
================  ==================================================================
flat-timing       func SS setup +7.8 ps, hold +14.3 ps; func FF setup +100.1 ps,
                  hold +7.3 ps; shift SS setup +323.0 ps, hold +14.3 ps; shift FF
                  setup +338.0 ps, hold +7.3 ps
scan-shift        the tile's 4 chains alone (1,540 and 1,541 cycles), then all 36
                  chains of the top with the eight tiles' routed netlists: 32
                  through the tiles (1,544 and 1,545 cycles) and 4 of the top's
                  own flops (898 and 899), each with the inversion expected
scan-capture      64 patterns on the routed tile: 192 lane reads outside the lanes'
                  layers and 64 inside, none missed, no unknown bit
xcheck            7,083 port edges of the top and 7,085 of the tile free of X after
                  reset
floorplan         tile: 59.1% of the core placed, 314 signal pins on the south edge,
                  M1 to M5; top: channels of 12.000 µm, chains of 898 and 899 flops
slvt              tile 11.38% of 36,256 cells, top 16.60% of 18,801 (limit 32%)
================  ==================================================================

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit f0224b0 with an empty ``HOME``
passed its 15 steps in 1,247 s, beside the release run on the same
machine. The new step is ``scan-capture`` (9 s). Once the records had
landed, the same run on commit e1a83db passed 15 of 15 in 1,276 s.

Not checked
-----------

- Sign-off's DRC ran its deck on a sample of windows: 36 of the tile's 108
  and 260 of the top's 1,300. Its LVS traces metal and vias to the cells'
  pins; the kit has no device-level LVS deck.
- The SRAMs have typical timing views only, so every path, power and IR
  figure that touches them is an estimate, and their layouts are empty
  cells in the GDS.
- Sign-off's mutant runs use neither the bench's bound checkers nor its
  four-state runs, so three tile control mutants survive there (91, 95 and
  96), as at release 1.1.
- The scan capture run checks the read from the address registers to the
  lane operand registers at L = 4 only. It does not test how the sequencer
  loads those registers, and no ATPG was run, so the stuck-at coverage of
  the block is not measured.
- Sign-off's rtl check compares the netlists with the RTL at scan_en = 0
  only. The scan paths are simulated by the scan shift and capture runs,
  not proved.
- Crosstalk is not analysed. The router's cures against it on wires into
  and over the tiles are kept (``runs/closure.rst``).
- The top's typical SPEF of the hand-off is written but not read back.
