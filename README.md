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

## Release 1.1

Release 1.1 restores the register file's lane read ports to the
architecture's full 32-entry fan-in. Release 1.0 (commit 9800005, signed off
from commit 2888034) had built them at L = 2 and 4 as muxes over the entries
of the lane's own layers, so that lane port 1 at L = 4, addressed with entry
4, returned entry 5. Every read port now selects among all 32 entries at
every L, and the tile and the top are laid out again and taken through sign-off around
the wider trees. [runs/regfile.rst](runs/regfile.rst) records the change
and the runs that set the new outlines, and
[runs/release.rst](runs/release.rst) the release run.

**Release 1.1 is signed off: SIGNOFF PASS at `det_tile` and at
`vaasa_det`, from one `make signoff` on a clean checkout of commit 61d27af**,
with an empty `build/`. That run rebuilt the tile and the top from RTL to
GDS and gave SIGNOFF PASS at `det_tile` (28 checks passed) and at
`vaasa_det` (30 passed, `levels` and both goals included). Its die-area
goals are release 1.1's frozen outlines. Commit 61d27af changed only the
limits and removed the pending list; the final DEFs are identical to those of
the first release run at commit 80385f4, which ended SIGNOFF OPEN on the
die-area goals of release 1.0's outlines alone. Every own script of the
release passed: flat timing of the top with its eight routed tiles in func
and shift at SS and FF, the scan shift simulation through all 36 chains,
the four-state reset check, the floorplan and scan checks and the SLVT
share at each level. `make handoff` then built the integration views from
those layouts and read each one back (11 of 11 checks).
[runs/release.rst](runs/release.rst) records both runs.

The RTL was frozen at commit 9f58e34. Its one change since then is the
register file's read ports (commit 30e14fd); the function at both levels'
ports is unchanged, which `tests/run_rtl_equiv 9800005` proves against
release 1.0's netlists. The register-file read takes one cycle from the
address register to the lane operand register, and the H broadcast four
cycles from the H macro address register to every tile's lane operand
register.

## Targets and measured results

"Release run" is the first `make signoff` run of release 1.1, at commit
80385f4, and "sign-off run" the one at commit 61d27af, which rebuilt the
same layouts and gave the same figures; they come from the two sign-off reports (`build/signoff/*/report.json`)
and the step logs in `build/signoff-steps`. Slacks are the worst over modes
and corners. [runs/](runs/README.rst) keeps the records.

| target | specification | measured | commit, run |
|---|---|---|---|
| group interval at L = 4 | at most 4,300 cycles | 4,128 cycles | 80385f4, release run (bench) |
| soft words against the model | all equal | all equal in 11 of 11 bench runs on the RTL, and on the synthesized and final netlists | 80385f4, release run (bench, gatesim) |
| register-file read ports | every port selects among all 32 entries, read in one cycle | all 32 at L = 2, 3 and 4; unit-level run 3 of 3, each lane given 2,024 to 3,103 addresses outside its own layers | 1c10c8e, `make regfile` |
| coverage, lines and branches | at least 90% | tile 100% and 99.07%, top 99.79% and 99.35% | 80385f4, release run |
| mutants caught, all and control | at least 85% (26 of 30) and 70% (14 of 20) | tile 30 of 30 and 17 of 20, top 30 of 30 and 20 of 20 | 80385f4, release run |
| lanes per tile | 2 to 4 | 4 | 44a5e08, `make lane-counts` |
| tile cells | plan: about 8,000 in the register file | 30,620 synthesized (register file 4,105), 36,050 placed | 80385f4, release run |
| top cells | plan corrected at RTL freeze: 8,255 synthesized | 8,255 synthesized, 18,479 placed | 80385f4, release run |
| block cells | plan: 325,000 | 253,215 synthesized (8 × 30,620 + 8,255), 306,879 placed (8 × 36,050 + 18,479) | 80385f4, release run |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed | 61d27af, sign-off run |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed | 61d27af, sign-off run |
| tile setup and hold slack | at least 0 | +31.7 ps, +9.5 ps | 80385f4, release run |
| top setup and hold slack | at least 0 | +9.1 ps, +4.0 ps | 80385f4, release run |
| flat timing, top with eight tiles | at least 0 | setup +5.6 ps (func SS), hold +4.8 ps (func and shift FF) | 80385f4, release run (`make flat-timing`) |
| port skew about the mean arrival, func SS | at most 35.45 ps | tile 6.8 ps, top 18.3 ps | 80385f4, release run |
| clock slew at TT | at most 60 ps | tile 30.9 ps, top 29.0 ps | 80385f4, release run |
| tile outline and utilization | about 1.4 : 1, 64% after routing; die area at most 9,149 µm² | 111.456 × 82.08 µm (9,148.3 µm²), core 1.37 : 1, 64.2% | 61d27af, sign-off run |
| top outline | about 2 : 1, channels at most 12 µm; die area at most 123,527 µm² | 491.824 × 251.16 µm (123,526.5 µm²), 1.96 : 1, channels 12.0 µm | 61d27af, sign-off run |
| SLVT share | at most 32% at each level | tile 11.04% of 36,050 cells, top 16.65% of 18,479 | 80385f4, release run (`scripts/slvt_share`) |
| tile static IR drop | at most 0.5% | 0.18% VDD, 0.16% VSS | 80385f4, release run |
| top static IR drop | at most 2.5% | 1.36% VDD, 1.21% VSS | 80385f4, release run |
| power on the workload (TT) | none stated | tile 14.55 mW, block 278.95 mW | 80385f4, release run |
| continuous integration | green, near 30 minutes | 14 of 14 steps, 1,058 s | 80385f4, `.ci/run` with an empty `HOME` |

The SRAMs have a typical timing view only, so their paths carry a 10%
derate, and their power and the IR figures that include it are estimates.

## What moved from release 1.0

Figures of release 1.0 are from its release run (commit 2888034), those of
release 1.1 from the runs named above.

| figure | release 1.0 | release 1.1 |
|---|---|---|
| register file, synthesized cells | 1,731 | 4,105 |
| tile cells, synthesized and placed | 28,599 and 33,722 | 30,620 and 36,050 |
| block cells, synthesized and placed | 237,040 and 288,531 | 253,215 and 306,879 |
| tile die | 112.32 × 79.92 µm, 8,976.6 µm² | 111.456 × 82.08 µm, 9,148.3 µm² |
| top die | 495.28 × 246.84 µm, 122,254.9 µm² | 491.824 × 251.16 µm, 123,526.5 µm² |
| tile utilization after routing | 63.1% | 64.2% |
| tile routed wire | 149.4 mm | 159.5 mm |
| top routed wire | 337.7 mm | 336.3 mm |
| route-guide usage over the register file, all layers and worst gcell | 44.9%, 87% | 55.4%, 109% |
| router's tightest area at global route, tile | 96% | 102% |
| tile setup and hold | +27.7 ps, +6.9 ps | +31.7 ps, +9.5 ps |
| top setup and hold | +21.6 ps, +6.2 ps | +9.1 ps, +4.0 ps |
| flat timing setup and hold | +10.8 ps, +6.3 ps | +5.6 ps, +4.8 ps |
| power, tile and block | 14.49 mW, 278.6 mW | 14.55 mW, 278.95 mW |
| static IR drop, tile and top | 0.22%, 1.35% | 0.18%, 1.36% |
| hold buffers at the top | 1,593 | 1,562 |

The congestion figures come from `make congestion-det_tile` on each
release's global-route database; the maps are
`runs/det_tile_congestion_r1.0.png` and `runs/det_tile_congestion.png`.

## What is closed and what is open

Closed in this release: the register file's lane read ports at the full
32-entry fan-in at every L, with a unit-level run that gives every port
addresses outside the lane's own layers and fails on release 1.0's register
file; the `lane_read` assertion armed for every address; both levels laid
out again and signed off in one clean run, against die-area
goals at the frozen outlines.

Open, with the reason for each:

- The top's setup margin fell from +21.6 to +9.1 ps. The larger tile
  carries about 15 ps more clock insertion, the top's tree is deeper to
  balance it, and the 5% derates then part launch and capture further on
  the observation inputs, whose budgets count from the mean arrival.
- Moving the port registers to earlier branches was tried three ways and
  not kept: the registers behind the inputs were not late on the tree, and
  each variant that saved hold buffers lost setup or broke the port skew
  limit ([runs/regfile.rst](runs/regfile.rst)). Of the top's 1,562 hold
  buffers, 829 pad register inputs whose worst hold path starts at an input
  port.
- Sign-off's mutant runs of the tile leave three control mutants alive
  (17 of 20, against a bar of 14). The bench's bound checkers catch two of
  them in every run and the third in its four-state runs, but sign-off's
  mutant runs do not load the checkers ([doc/verification.rst](doc/verification.rst)).
- At L = 4 three quarters of each lane tree's legs are unreachable from the
  sequencer, whose lane addresses have constant low bits. No scan pattern
  or functional run through the tile's ports can reach them; only the
  unit-level run of the register file exercises them.
- The router adds its cures against crosstalk on the top's global routes.
  Sign-off does not analyse crosstalk, so they are kept
  ([runs/closure.rst](runs/closure.rst)).
- Sign-off's DRC runs its deck on a sample of windows, and the kit has no
  device-level LVS deck. The SRAMs are empty cells in the GDS.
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
| `make regfile` | the unit-level run of the register file at L = 2, 3 and 4 |
| `make congestion-det_tile` | route-guide usage over the tile and its register file at global route, and `runs/det_tile_congestion.png` |
| `tests/run_rtl_equiv REV` | the RTL of both levels proved equal to the netlists of revision REV |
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
