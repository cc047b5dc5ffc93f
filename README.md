# Vaasa-DET

Vaasa-DET is an uplink MIMO detector for a 64-antenna, 16-layer radio. It
runs four iterations of approximate message passing (AMP) on every
subcarrier and returns a soft symbol, its variance and a group tag for each
layer. The block is hardened in ASAP7 at 1.41 GHz (709 ps) as eight
instances of one logic-only tile, `det_tile`, under the top level
`vaasa_det`, which holds the stream interfaces, the feeders and 18 SRAMs.

<img src="runs/vaasa_det_routed.png" width="640" alt="vaasa_det routed: eight tiles in two rows around the SRAM spine">

The picture shows the routed top level: the north row of tiles, the spine
with the residual, observation and H macros, and the mirrored south row.

## Release 1.0

**Both levels are signed off.** One `make signoff` on a clean checkout of
commit 2888034, with an empty `build/`, rebuilt the tile and the top from
RTL to GDS and gave SIGNOFF PASS at `det_tile` (28 checks) and at
`vaasa_det` (30 checks, among them `levels`, which reads the tile's passing
run), and every own script of the release passed: flat timing of the top
with its eight routed tiles in func and shift at SS and FF, the scan shift
simulation through all 36 chains, the four-state reset check, the
floorplan and scan checks and the SLVT share at each level. `make handoff`
then built the integration views from those layouts and read each one back
(11 of 11 checks). [runs/release.rst](runs/release.rst) is the run's
record, and `signoff/pending` does not exist: no sign-off item is pending.

The RTL is frozen at commit 9f58e34, and the only change since then took
the assertions out of the design into bound checkers, which an equivalence
proof shows left the RTL's function unchanged. The register-file read takes
one cycle from the address register to the lane operand register, and the
H broadcast four cycles from the H macro address register to every tile's
lane operand register.

## Targets and measured results

"Release run" is the `make signoff` run above, at commit 2888034; its figures
come from the two sign-off reports (`build/signoff/*/report.json`) and the
step logs in `build/signoff-steps`. Slacks are the worst over modes and
corners. [runs/](runs/README.rst) keeps the records.

| target | specification | measured | commit, run |
|---|---|---|---|
| group interval at L = 4 | at most 4,300 cycles | 4,128 cycles | 2888034, release run (bench) |
| soft words against the model | all equal | all equal in 11 of 11 bench runs on the RTL, and on the synthesized and final netlists from four start states each | 2888034, release run (bench, gatesim) |
| coverage, lines and branches | at least 90% | tile 100% and 99.07%, top 99.79% and 99.35% | 2888034, release run |
| mutants caught, all and control | at least 85% (26 of 30) and 70% (14 of 20) | tile 30 of 30 and 17 of 20, top 30 of 30 and 20 of 20 | 2888034, release run |
| lanes per tile | 2 to 4 | 4 | 44a5e08, `make lane-counts` |
| tile cells | plan corrected at RTL freeze: 28,599 synthesized | 28,599 synthesized, 33,722 placed | 2888034, release run |
| top cells | plan corrected at RTL freeze: 8,255 synthesized | 8,248 synthesized, 18,755 placed | 2888034, release run |
| block cells | plan corrected at RTL freeze: about 297,600 placed (first plan 325,000) | 237,040 synthesized (8 × 28,599 + 8,248), 288,531 placed (8 × 33,722 + 18,755) | 2888034, release run |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 2888034, release run |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | 2888034, release run |
| tile setup and hold slack | at least 0 | +27.7 ps, +6.9 ps | 2888034, release run |
| top setup and hold slack | at least 0 | +21.6 ps, +6.2 ps | 2888034, release run |
| flat timing, top with eight tiles | at least 0 | setup +10.8 ps (func SS), hold +6.3 ps (func and shift FF) | 2888034, release run (`make flat-timing`) |
| port skew about the mean arrival, func SS | at most 35.45 ps | tile 3.8 ps, top 17.6 ps | 2888034, release run |
| clock slew at TT | at most 60 ps | tile 29.7 ps, top 28.8 ps | 2888034, release run |
| tile outline and utilization | about 1.4 : 1, 64% after routing; die at most 8,977 µm² | 112.32 × 79.92 µm (8,976.6 µm²), 63.1% | 2888034, release run |
| top outline | about 2 : 1, channels at most 12 µm; die at most 122,255 µm² | 495.28 × 246.84 µm (122,254.9 µm²), channels 12.0 µm | 2888034, release run |
| SLVT share | at most 32% at each level | tile 14.80% of 33,722 cells, top 14.11% of 18,755 | 2888034, release run (`scripts/slvt_share`) |
| tile static IR drop | at most 0.5% | 0.22% VDD, 0.18% VSS | 2888034, release run |
| top static IR drop | at most 2.5% | 1.35% VDD, 1.24% VSS | 2888034, release run |
| power on the workload (TT) | none stated | tile 14.49 mW, block 278.6 mW (top's own cells 9.5 mW) | 2888034, release run |
| hold buffers at the top | none stated | 1,593, from 10,714 on layout D; top's placed cells 18,755 from 27,843; block power 278.6 from 278.8 mW | 2888034, `make hold-census`; layout D at 9f58e34 ([runs/closure.rst](runs/closure.rst)) |
| continuous integration | green, near 30 minutes | 13 of 13 steps, 964 s | 3886c0c, `.ci/run` with an empty `HOME` |

The SRAMs have a typical timing view only, so their paths carry a 10%
derate, and their power and the IR figures that include it are estimates.

## What is closed and what is open

Closed in this release: both levels' sign-off in one run from a clean
checkout; flat timing of the top with its eight tiles, which had missed by
5.4 ps; the flow's own extraction of the top, which had read −0.8 ps; the
hold buffers at the top, cut from 10,714 to 1,593 by clocking each SRAM
early and stitching the scan chains by clock gate
([runs/closure.rst](runs/closure.rst)); the tiles' power counted in the
top's power and IR; and the hand-off views, read back in fresh sessions
([runs/handoff.rst](runs/handoff.rst)).

Open, with the reason for each:

- Sign-off's mutant runs of the tile leave three control mutants alive
  (17 of 20, against a bar of 14). The bench's bound checkers catch two of
  them in every run and the third in its four-state runs, but sign-off's
  mutant runs do not load the checkers ([doc/verification.rst](doc/verification.rst)).
- Of the 1,593 hold buffers at the top, 698 pad register inputs whose
  worst hold path starts at an input port. The port budgets count from the
  mean clock arrival with a minimum input delay of 0, and the derates part
  launch and capture by about 23 ps at FF; moving the port registers to
  earlier branches within the port skew limit was not tried.
- The router adds about 4,700 buffers on the top's global routes as cures
  against crosstalk on wires into and over the tiles. Sign-off does not
  analyse crosstalk, so they are kept; a trial without them is recorded in
  [runs/closure.rst](runs/closure.rst).
- Sign-off's DRC runs its deck on a sample of windows (36 of 96 at the
  tile, 250 of 1,250 at the top), and the kit has no device-level LVS deck.
  The SRAMs are empty cells in the GDS.
- The hand-off constraints name one reference register of the routed top
  for the port budgets, so they fit only this netlist. The top's typical
  SPEF is delivered but read by no check.

## Building

The build needs the installed sign-off command `signoff`, which is the
project's sign-off and the only judge of SIGNOFF PASS, the ASAP7 platform
of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD and KLayout, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| command | result |
|---|---|
| `make ci` | the checks of every landing, ending in a line `N passed, N failed` (the test command) |
| `make gds-det_tile views-det_tile` | the tile from RTL to GDS and its routed LEF, Liberty and SPEF |
| `make gds-vaasa_det` | the top from RTL to GDS, with the tile's views |
| `make signoff` | both levels rebuilt, the sign-off command on each, then the own scripts; one line a step, and failure at the end if any step failed |
| `make handoff` | the integration views in `build/handoff`, each read back |
| `make flat-timing` | flat timing of the top with the eight routed tiles, func and shift at SS and FF |
| `make hold-census` | the top's hold buffers counted by the pin their chain ends on |
| `make extraction-gap` | the flow's extraction against sign-off's on the routed top, after a sign-off run of the top |
| `make lane-counts` | cell counts of the tile at L = 2, 3 and 4 |
| `tests/run_bench` | the testbench runs in the simulator |
| `python3 model/test_model.py` | the reference model's self-checks |

Results go to `build/`, which is never committed.

## Documents

- [Specification](doc/spec.rst): arithmetic, schedule, storage and resets.
- [Interface](doc/interface.rst): ports, packets, tile pins and the outcome
  of requests that meet.
- [Integration notes](doc/integration.rst): outline, pins, clock reference,
  port budgets, reset, scan, power and the hand-off views.
- [Floorplan](doc/floorplan.rst) and [tile port budgets](doc/budgets.rst).
- [Verification plan](doc/verification.rst) and
  [design review](doc/design_review.rst).
- [Runs](runs/README.rst): the table of runs and their records, with the
  [release record](runs/release.rst).
- [Tools](tools/README.rst): the tools, their versions and the step each
  one runs.
