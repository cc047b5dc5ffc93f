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

## Release 1.3

Release 1.3 fixes every pin of `vaasa_det` at a place that the floorplan
script computes, so the block's pins stay put from release to release. Up
to release 1.2 the router's pin placer put the top's west and east pins
afresh in each run, and they moved by up to 9.8 µm between releases 1.1 and
1.2. Now each bus lies in bit order on consecutive tracks beside its port
registers, which are placed at their pins, and the integration notes list
every pin with its offset and layer. **The top's pins are fixed from
release 1.3 on: the floorplan check of every build compares the routed
top's pins with that table and fails on a pin that has moved, been added or
gone, and a later move needs a written reason in the integration notes.**
The RTL, the tile, the limits and the testbench are unchanged; the tile's
final DEF is byte-equal to release 1.2's. Re-closing the top also brought a
trim of the hold buffers on the input port paths after routing, which
raised the top's setup margin from +9.9 to +24.1 ps.
[runs/pins.rst](runs/pins.rst) records the change and
[runs/release.rst](runs/release.rst) the release run.

**Release 1.3 is signed off: SIGNOFF PASS at `det_tile` (28 checks passed)
and at `vaasa_det` (30 passed, `levels` and both die-area goals included),
from one `make signoff` on a clean checkout of commit cc77895** with an
empty `build/`. The run rebuilt both levels from RTL to GDS, and every own
script passed: flat timing of the top with its eight routed tiles in func
and shift at SS and FF, the scan shift through all 36 chains, the scan
capture of the lane read ports, the four-state reset check, the floorplan,
pin and scan checks and the SLVT share at each level. `make handoff` in the
same checkout then read back every view, 11 of 11, with no document
written again after the run.

Release 1.2 (signed off from commit f0224b0, record in
[runs/release-1.2.rst](runs/release-1.2.rst)), release 1.1 (commit
61d27af, [runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0
(commit 9800005, signed off from commit 2888034,
[runs/release-1.0.rst](runs/release-1.0.rst)) stay buildable from their
commits. The register-file read takes one cycle from the address register
to the lane operand register, and the H broadcast four cycles from the H
macro address register to every tile's lane operand register, as the
architecture fixes them.

## Targets and measured results

"Release run" is the `make signoff` run of release 1.3 above, at commit
cc77895; its figures come from the two sign-off reports
(`build/signoff/*/report.json`) and the step logs in `build/signoff-steps`.
Slacks are the worst over modes and corners. [runs/](runs/README.rst)
keeps the records.

| target | specification | measured | commit, run |
|---|---|---|---|
| group interval at L = 4 | at most 4,300 cycles | 4,128 cycles | cc77895, release run (bench) |
| soft words against the model | all equal | all equal in 11 of 11 bench runs on the RTL, and on the synthesized and final netlists | cc77895, release run (bench, gatesim) |
| register-file read ports | every port selects among all 32 entries, read in one cycle | all 32 at L = 2, 3 and 4; unit-level run 3 of 3, each lane given 2,024 to 3,103 addresses outside its own layers | 1c10c8e, `make regfile` |
| scan reach of the lane read ports | every port's address register on a scan chain, every entry selectable | 20 lane address flops on the chains; scan capture loads all 32 entries into each of the 4 lanes from addresses outside its layers, 256 of 256 reads | cc77895, release run (`scan-capture`) |
| top pins | each at a fixed place, kept from release to release | 257 of 257 routed pins equal to the table in the integration notes; the check fails on a pin moved by one track | cc77895, release run (`floorplan-vaasa_det`) |
| port registers at their pins | placed at their pins | the 181 registers behind the stream ports 2.3 to 11.1 µm from their pins (check limit 15 µm; release 1.2 up to 65.5 µm) | cc77895, release run (`floorplan-vaasa_det`) |
| coverage, lines and branches | at least 90% | tile 100% and 99.07%, top 99.79% and 99.35% | cc77895, release run |
| mutants caught, all and control | at least 85% (26 of 30) and 70% (14 of 20) | tile 30 of 30 and 17 of 20, top 30 of 30 and 20 of 20 | cc77895, release run |
| lanes per tile | 2 to 4 | 4 | 44a5e08, `make lane-counts` |
| tile cells | plan: about 8,000 in the register file | 30,860 synthesized (register file 4,167), 36,256 placed | cc77895, release run |
| top cells | plan corrected at RTL freeze: 8,255 synthesized | 8,257 synthesized, 18,991 placed | cc77895, release run |
| block cells | plan: 325,000 | 255,137 synthesized (8 × 30,860 + 8,257), 309,039 placed (8 × 36,256 + 18,991) | cc77895, release run |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed | cc77895, release run |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed | cc77895, release run |
| tile setup and hold slack | at least 0 | +26.8 ps, +8.4 ps | cc77895, release run |
| top setup and hold slack | at least 0 | +24.1 ps, +5.8 ps | cc77895, release run |
| flat timing, top with eight tiles | at least 0 | setup +17.6 ps (func SS), hold +8.0 ps (func and shift FF) | cc77895, release run (`make flat-timing`) |
| port skew about the mean arrival, func SS | at most 35.45 ps | tile 5.7 ps, top 22.2 ps | cc77895, release run |
| clock slew at TT | at most 60 ps | tile 30.2 ps, top 30.5 ps | cc77895, release run |
| tile outline and utilization | about 1.4 : 1, 64% after routing; die area at most 9,149 µm² | 111.456 × 82.08 µm (9,148.3 µm²), core 1.37 : 1, 64.4% | cc77895, release run |
| top outline | about 2 : 1, channels at most 12 µm; die area at most 123,527 µm² | 491.824 × 251.16 µm (123,526.5 µm²), 1.96 : 1, channels 12.0 µm | cc77895, release run |
| SLVT share | at most 32% at each level | tile 11.38% of 36,256 cells, top 16.26% of 18,991 | cc77895, release run (`scripts/slvt_share`) |
| tile static IR drop | at most 0.5% | 0.17% VDD, 0.18% VSS | cc77895, release run |
| top static IR drop | at most 2.5% | 1.36% VDD, 1.21% VSS | cc77895, release run |
| power on the workload (TT) | none stated | tile 14.75 mW, block 280.72 mW | cc77895, release run |
| continuous integration | green, near 30 minutes | 15 of 15 steps, 1,278 s | cc77895, `.ci/run` with an empty `HOME` |

The SRAMs have a typical timing view only, so their paths carry a 10%
derate, and their power and the IR figures that include it are estimates.

## What moved from release 1.2

Figures of release 1.2 are from its release run (commit f0224b0), those of
release 1.3 from the release run above. The tile did not move: its final
DEF is byte-equal to release 1.2's, and its GDS differs only in the write
dates that the GDS writer stamps (`scripts/gds_digest`).

| figure | release 1.2 | release 1.3 |
|---|---|---|
| top pins | placed by the router in each run, buses by span | fixed, every pin in the integration notes |
| registers behind obs_data, chan_data, soft_data: distance from their pins | up to 40.4, 39.9 and 14.5 µm | up to 11.1, 8.4 and 8.0 µm |
| top setup and hold at sign-off | +9.9 ps, +6.1 ps | +24.1 ps, +5.8 ps |
| flat timing setup and hold | +7.8 ps, +7.3 ps | +17.6 ps, +8.0 ps |
| worst observation path at SS: hold buffers, slack | 6 buffers, 112.6 ps; +9.9 ps | 5 buffers, 108.9 ps; +24.1 ps |
| top's mean clock arrival SS / TT / FF | 419.7 / 317.1 / 259.4 ps | 408.5 / 307.9 / 251.8 ps |
| top port skew SS / TT / FF | 19.2 / 10.8 / 11.0 ps | 22.2 / 15.2 / 12.0 ps |
| top clock slew at TT | 24.5 ps | 30.5 ps |
| hold buffers at the top (input-port D pins, output ports, SRAM inputs) | 1,829 (917, 0, 0) | 1,809 (723, 224, 55) |
| top cells, placed | 18,801 | 18,991 |
| top wire | 335,992 µm | 344,017 µm |
| top SLVT share | 16.60% | 16.26% |
| power, block | 280.68 mW | 280.72 mW |

[runs/pins.rst](runs/pins.rst) gives the cause of each figure that got
worse. In short: the trimmed port paths keep the flow's 8 ps of hold, which
sign-off reads up to 2.2 ps lower; the scan pipeline registers at the ends
of the spine are clocked early against the mean; the worst clock slew is
now at a chan register, in the cluster under the chan pins (not traced
further); the output registers at their pins
lost the wire that kept their hold; and six SRAMs, with the tiles' clock
nets no longer open to their buffers, land off their clock lead.

## What is closed and what is open

Closed in this release: every top pin has a fixed place, checked on every
build against the integration notes, with the port registers at their
pins; the top's setup margin is +24.1 ps (+17.6 ps flat), no longer thin;
both levels signed off in one clean run.

Open, with the reason for each:

- The top's hold margin is +5.8 ps at sign-off. The port hold trim keeps
  the flow's 8 ps on the input port paths, which sign-off reads up to
  2.2 ps lower.
- The flow does not aim at a balance between the tiles' registers and the
  top's. Keeping the SRAM clock buffers off the tiles' nets brought the
  two within 6 ps (16 ps before), which flat timing counts in the port
  reference, but that is a measured side effect of the SRAM taps.
- The top's own chains 32 to 35 begin and end up to 129 µm from their scan
  pins, which follow the tile chains at the south end of the spine.
- Sign-off's mutant runs of the tile leave three control mutants alive
  (17 of 20, against a bar of 14). The bench's bound checkers catch two of
  them in every run and the third in its four-state runs, but sign-off's
  mutant runs do not load the checkers ([doc/verification.rst](doc/verification.rst)).
- The scan capture run checks the lane read ports at L = 4 only, and no
  ATPG was run, so the block's stuck-at coverage is not measured.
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
| `make pins-vaasa_det` | every pin of the routed top against the integration notes, the check's own failing case, and the port registers' distance from their pins |
| `scripts/port_distance DEF [--limit UM]` | distance from each port to the register behind it |
| `scripts/pin_table --def DEF --pins` | one row a pin of a level, as in the integration notes |
| `scripts/gds_digest GDS...` | MD5 of a GDS file with its write dates zeroed, to compare builds |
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
