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

## Release 1.2

Release 1.2 gives every read port of the tile's register file a 5-bit
address register of its own at every L. In release 1.1 the lane ports at
L = 2 and 4 shared one register with the lane number wired into the low
address bits, so no scan load could put address 4 on lane port 1, and at
L = 4 three quarters of each lane tree's legs were untestable. The
sequencer now loads each lane's register with the address it gave before,
so the schedule and the function at the ports are unchanged, which
`tests/run_rtl_equiv 80385f4` proves against release 1.1's netlists. A new
scan capture run on the routed tile (`make scan-capture`) loads every
entry into every lane operand register from addresses outside the lane's
layers; it fails on release 1.1's tile and passes on this one.
[runs/address.rst](runs/address.rst) records the change and
[runs/release.rst](runs/release.rst) the release run.

**Release 1.2 is signed off: SIGNOFF PASS at `det_tile` (28 checks passed)
and at `vaasa_det` (30 passed, `levels` and both die-area goals included),
from one `make signoff` on a clean checkout of commit f0224b0** with an
empty `build/`. The run rebuilt both levels from RTL to GDS, and every own
script passed: flat timing of the top with its eight routed tiles in func
and shift at SS and FF, the scan shift through all 36 chains, the scan
capture of the lane read ports, the four-state reset check, the floorplan
and scan checks and the SLVT share at each level. `make handoff` in the
same checkout then read back every view (11 of 11) once the top's pin
table in the integration notes had been regenerated (commit 0417963, which
changes only documents).

Release 1.1 (signed off from commit 61d27af, record in
[runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0 (commit
9800005, signed off from commit 2888034,
[runs/release-1.0.rst](runs/release-1.0.rst)) stay buildable from
their commits. The register-file read takes one cycle from the address
register to the lane operand register, and the H broadcast four cycles from
the H macro address register to every tile's lane operand register, as the
architecture fixes them.

## Targets and measured results

"Release run" is the `make signoff` run of release 1.2 above, at commit
f0224b0; its figures come from the two sign-off reports
(`build/signoff/*/report.json`) and the step logs in `build/signoff-steps`.
Slacks are the worst over modes and corners. [runs/](runs/README.rst)
keeps the records.

| target | specification | measured | commit, run |
|---|---|---|---|
| group interval at L = 4 | at most 4,300 cycles | 4,128 cycles | f0224b0, release run (bench) |
| soft words against the model | all equal | all equal in 11 of 11 bench runs on the RTL, and on the synthesized and final netlists | f0224b0, release run (bench, gatesim) |
| register-file read ports | every port selects among all 32 entries, read in one cycle | all 32 at L = 2, 3 and 4; unit-level run 3 of 3, each lane given 2,024 to 3,103 addresses outside its own layers | 1c10c8e, `make regfile` |
| scan reach of the lane read ports | every port's address register on a scan chain, every entry selectable | 20 lane address flops on the chains; scan capture loads all 32 entries into each of the 4 lanes from addresses outside its layers, 256 of 256 reads | f0224b0, release run (`scan-capture`) |
| coverage, lines and branches | at least 90% | tile 100% and 99.07%, top 99.79% and 99.35% | f0224b0, release run |
| mutants caught, all and control | at least 85% (26 of 30) and 70% (14 of 20) | tile 30 of 30 and 17 of 20, top 30 of 30 and 20 of 20 | f0224b0, release run |
| lanes per tile | 2 to 4 | 4 | 44a5e08, `make lane-counts` |
| tile cells | plan: about 8,000 in the register file | 30,860 synthesized (register file 4,167), 36,256 placed | f0224b0, release run |
| top cells | plan corrected at RTL freeze: 8,255 synthesized | 8,257 synthesized, 18,801 placed | f0224b0, release run |
| block cells | plan: 325,000 | 255,137 synthesized (8 × 30,860 + 8,257), 308,849 placed (8 × 36,256 + 18,801) | f0224b0, release run |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed | f0224b0, release run |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed | f0224b0, release run |
| tile setup and hold slack | at least 0 | +26.8 ps, +8.4 ps | f0224b0, release run |
| top setup and hold slack | at least 0 | +9.9 ps, +6.1 ps | f0224b0, release run |
| flat timing, top with eight tiles | at least 0 | setup +7.8 ps (func SS), hold +7.3 ps (func and shift FF) | f0224b0, release run (`make flat-timing`) |
| port skew about the mean arrival, func SS | at most 35.45 ps | tile 5.7 ps, top 19.2 ps | f0224b0, release run |
| clock slew at TT | at most 60 ps | tile 30.2 ps, top 24.5 ps | f0224b0, release run |
| tile outline and utilization | about 1.4 : 1, 64% after routing; die area at most 9,149 µm² | 111.456 × 82.08 µm (9,148.3 µm²), core 1.37 : 1, 64.4% | f0224b0, release run |
| top outline | about 2 : 1, channels at most 12 µm; die area at most 123,527 µm² | 491.824 × 251.16 µm (123,526.5 µm²), 1.96 : 1, channels 12.0 µm | f0224b0, release run |
| SLVT share | at most 32% at each level | tile 11.38% of 36,256 cells, top 16.60% of 18,801 | f0224b0, release run (`scripts/slvt_share`) |
| tile static IR drop | at most 0.5% | 0.17% VDD, 0.18% VSS | f0224b0, release run |
| top static IR drop | at most 2.5% | 1.36% VDD, 1.21% VSS | f0224b0, release run |
| power on the workload (TT) | none stated | tile 14.75 mW, block 280.68 mW | f0224b0, release run |
| continuous integration | green, near 30 minutes | 15 of 15 steps, 1,247 s | f0224b0, `.ci/run` with an empty `HOME` |

The SRAMs have a typical timing view only, so their paths carry a 10%
derate, and their power and the IR figures that include it are estimates.

## What moved from release 1.1

Figures of release 1.1 are from its sign-off run (commit 61d27af), those of
release 1.2 from the release run above.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| register file, synthesized cells | 4,105 | 4,167 |
| tile cells, synthesized and placed | 30,620 and 36,050 | 30,860 and 36,256 |
| tile flops | 6,146 | 6,163 |
| top cells, synthesized and placed | 8,255 and 18,479 | 8,257 and 18,801 |
| block cells, synthesized and placed | 253,215 and 306,879 | 255,137 and 308,849 |
| tile scan chains | 1,536 and 1,537 flops | 1,540 and 1,541 flops |
| top scan chains through the tiles | 1,540 and 1,541 flops | 1,544 and 1,545 flops |
| tile utilization after routing | 64.2% | 64.4% |
| route-guide usage over the register file, all layers and worst gcell | 55.4%, 109% | 56.6%, 111% |
| router's tightest area at global route, tile | 102% | 108% |
| tile setup and hold | +31.7 ps, +9.5 ps | +26.8 ps, +8.4 ps |
| top setup and hold | +9.1 ps, +4.0 ps | +9.9 ps, +6.1 ps |
| flat timing setup and hold | +5.6 ps, +4.8 ps | +7.8 ps, +7.3 ps |
| hold buffers at the top | 1,562 | 1,829 |
| power, tile and block | 14.55 mW, 278.95 mW | 14.75 mW, 280.68 mW |
| static IR drop, tile and top, worst rail | 0.18%, 1.36% | 0.18%, 1.36% |

The congestion figures come from `make congestion-det_tile` on each
release's global-route database (`runs/det_tile_congestion.png` is release
1.2's). The tile's setup fell on a lane multiplier path whose capture
clock moved to another leaf, not near the change. The top's routed layout
first missed hold on observation-port registers, so the top's route stage
now repairs hold on extracted wires ([runs/address.rst](runs/address.rst)).

## What is closed and what is open

Closed in this release: every register-file read port has its own address
register on a scan chain, so scan reaches every leg of the lane read trees,
with a scan capture run on the routed tile that fails on release 1.1's tile;
both levels signed off in one clean run.

Open, with the reason for each:

- The top's setup margin is thin, +9.9 ps (+21.6 at release 1.0). The
  tile's larger clock insertion since release 1.1 deepened the top's tree,
  and the 5% derates then part launch and capture further on the
  observation inputs, whose budgets count from the mean arrival.
- Moving the port registers to earlier branches was tried three ways and
  not kept: the registers behind the inputs were not late on the tree, and
  each variant that saved hold buffers lost setup or broke the port skew
  limit ([runs/regfile.rst](runs/regfile.rst)). Of the top's 1,829 hold
  buffers, 917 pad register inputs whose worst hold path starts at an input
  port (`make hold-census` on the release layout; 829 of 1,562 at release
  1.1).
- Sign-off's mutant runs of the tile leave three control mutants alive
  (17 of 20, against a bar of 14). The bench's bound checkers catch two of
  them in every run and the third in its four-state runs, but sign-off's
  mutant runs do not load the checkers ([doc/verification.rst](doc/verification.rst)).
- The scan capture run checks the lane read ports at L = 4 only, and no
  ATPG was run, so the block's stuck-at coverage is not measured.
- The top's pins are placed by the flow and follow the placement: between
  releases 1.1 and 1.2 the observation and soft-output pins moved by up to
  9.8 µm along their edges, and the integration notes' pin table moved with
  them.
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
| `make scan-capture` | the scan capture of the lane read ports on the routed tile |
| `scripts/fanout_distance DEF PATTERN [UNIT]` | distance from matching flops to the gates they drive, in a placed DEF |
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
