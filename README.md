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

## Release 1.4

Release 1.4 changes one field at the soft port: the τ field of the soft
word (bits 23:8) carries max(τ₅, 1), because the demapper behind the port
scales each soft symbol by the reciprocal of τ from a table with no entry
for zero, and τ₅ = 0 follows every reset that gets no variance packet. The
change is a functional ECO on release 1.3's routed top: five gates beside
soft_data[8]'s register, 21 nets routed again, no start cell moved, and the
pins, outline, abstract LEF, clock tree and tiles unchanged. The RTL, the
testbench and release 1.3's flow scripts are frozen. The change to the
collector and to the model lives as a patch in `eco/`, which make applies
to a copy under `build/`, and make regenerates every test case from the
patched model into that copy. [runs/eco.rst](runs/eco.rst) records the
ECO and [runs/release.rst](runs/release.rst) the release run.

<img src="runs/vaasa_det_eco_region.png" width="400" alt="the five ECO cells beside soft_data[8]'s register">

**Release 1.4 is signed off: SIGNOFF PASS at `det_tile` (28 checks
passed), at release 1.3's `vaasa_det` (30 passed) and at the ECO's
`vaasa_det_eco` (31 passed, `frozen`, `levels`, `record` and all six goals
included), from one `make signoff` on a clean checkout of commit f964707**
with an empty `build/`. The run rebuilt the tile and release 1.3's top
from RTL to GDS, checked that both equal release 1.3's layouts, ran the
ECO on that top, and then every own script: flat timing of both tops with
the eight routed tiles, the scan shift through all 36 chains of both, the
scan capture, the four-state reset check of both RTL versions, the
midreset check, the collector's τ floor unit test, equivalence of the
ECO's netlist with the patched RTL, the floorplan, pin and abstract checks
and the SLVT share. `make handoff` in the same checkout then read back
every view of the ECO's top and the tile, 11 of 11, with no document
written again after the run.

Release 1.3 (commit cc77895, record in
[runs/release-1.3.rst](runs/release-1.3.rst)), release 1.2 (commit
f0224b0, [runs/release-1.2.rst](runs/release-1.2.rst)), release 1.1
(commit 61d27af, [runs/release-1.1.rst](runs/release-1.1.rst)) and
release 1.0 (commit 9800005, signed off from commit 2888034,
[runs/release-1.0.rst](runs/release-1.0.rst)) stay buildable from their
commits, and release 1.3's layouts are rebuilt by every `make signoff` of
release 1.4. The top's pins are fixed from release 1.3 on: the floorplan
check of every build compares the routed top's pins with the table in the
integration notes and fails on a pin that has moved, been added or gone.

## Targets and measured results

"Release run" is the `make signoff` run of release 1.4 above, at commit
f964707; its figures come from the three sign-off reports
(`build/signoff/*/report.json`) and the step logs in `build/signoff-steps`.
Slacks are the worst over modes and corners. "ECO" is the level
`vaasa_det_eco`, the top that is handed off. [runs/](runs/README.rst) keeps
the records.

| target | specification | measured | commit, run |
|---|---|---|---|
| τ field of the soft word | max(τ₅, 1) from release 1.4 | midreset: release 1.3's RTL fails on exactly the 256 words of group 0 against the regenerated cases, the patched RTL passes; unit bench of the collector: 1,024 words, 139 with τ = 0, all fields right | f964707, release run (`eco-midreset`, `eco-floor`) |
| ECO netlist against the patched RTL | equal | equivalent (own proof and sign-off's `equiv` and `rtl`) | f964707, release run (`equiv-vaasa_det_eco`, ECO sign-off) |
| ECO size | at most 20 cells added, none removed or moved, at most 40 nets rerouted | 5 cells added, 0 removed, 0 moved, 21 nets rerouted | f964707, release run (ECO `frozen`, `goals`) |
| ECO keeps ports, pins, pin order, outline, placement and clock tree | no change | 0 changes in each; abstract LEF byte-equal to release 1.3's | f964707, release run (ECO `frozen`, `floorplan-vaasa_det_eco`) |
| frozen levels | tile and release 1.3 top rebuilt exactly | final DEF MD5 fc01b446… and 0262f230…, GDS digests fd78ccef… and bea6107b…, all equal to release 1.3's | f964707, release run (`frozen-layouts`) |
| group interval at L = 4 | at most 4,300 cycles | 4,128 cycles | f964707, release run (bench) |
| soft words against the model | all equal | all equal in 11 of 11 bench runs on the RTL, and on the synthesized and final netlists, at every level (the ECO against the regenerated cases) | f964707, release run (bench, gatesim) |
| register-file read ports | every port selects among all 32 entries, read in one cycle | all 32 at L = 2, 3 and 4; unit-level run 3 of 3, each lane given 2,024 to 3,103 addresses outside its own layers | 1c10c8e, `make regfile` |
| scan reach of the lane read ports | every port's address register on a scan chain, every entry selectable | 20 lane address flops on the chains; scan capture loads all 32 entries into each of the 4 lanes from addresses outside its layers, 256 of 256 reads | f964707, release run (`scan-capture`) |
| top pins | each at a fixed place, kept from release to release | 257 of 257 routed pins of both tops equal to the table in the integration notes; the check fails on a pin moved by one track | f964707, release run (`floorplan-vaasa_det`, `floorplan-vaasa_det_eco`) |
| port registers at their pins | placed at their pins | the 181 registers behind the stream ports 2.3 to 11.1 µm from their pins (check limit 15 µm) | f964707, release run (`floorplan-vaasa_det_eco`) |
| coverage, lines and branches | at least 90% | tile 100% and 99.07%, top and ECO 99.79% and 99.35% | f964707, release run |
| mutants caught, all and control | at least 85% (26 of 30) and 70% (14 of 20) | tile 30 of 30 and 17 of 20, top and ECO 30 of 30 and 20 of 20 | f964707, release run |
| lanes per tile | 2 to 4 | 4 | 44a5e08, `make lane-counts` |
| tile cells | plan: about 8,000 in the register file | 30,860 synthesized (register file 4,167), 36,256 placed | f964707, release run |
| top cells | plan corrected at RTL freeze: 8,255 synthesized | 8,257 synthesized, 18,991 placed; ECO 8,271 synthesized from the patched RTL, 18,996 placed | f964707, release run |
| block cells | plan: 325,000 | 309,044 placed (8 × 36,256 + 18,996) | f964707, release run |
| sign-off | SIGNOFF PASS | tile 28, top 30, ECO 31 checks passed | f964707, release run |
| tile setup and hold slack | at least 0 | +26.8 ps, +8.4 ps | f964707, release run |
| top setup and hold slack | at least 0 | release 1.3 top +24.1 ps, +5.8 ps; ECO +22.2 ps, +5.4 ps | f964707, release run |
| flat timing, top with eight tiles | at least 0 | both tops: setup +17.6 ps (func SS), hold +8.0 ps (FF) | f964707, release run (`flat-timing`, `flat-timing-eco`) |
| port skew about the mean arrival, func SS | at most 35.45 ps | tile 5.7 ps, ECO 22.0 ps | f964707, release run |
| clock slew at TT | at most 60 ps | tile 30.2 ps, ECO 30.5 ps | f964707, release run |
| tile outline and utilization | about 1.4 : 1, 64% after routing; die area at most 9,149 µm² | 111.456 × 82.08 µm (9,148.3 µm²), core 1.37 : 1, 64.4% | f964707, release run |
| top outline | about 2 : 1, channels at most 12 µm; die area at most 123,527 µm² | 491.824 × 251.16 µm (123,526.5 µm²), 1.96 : 1, channels 12.0 µm | f964707, release run |
| SLVT share | at most 32% at each level | tile 11.38% of 36,256 cells, ECO 16.27% of 18,996 | f964707, release run (`scripts/slvt_share`) |
| tile static IR drop | at most 0.5% | 0.17% VDD, 0.18% VSS | f964707, release run |
| top static IR drop | at most 2.5% | ECO 1.36% VDD, 1.21% VSS | f964707, release run |
| power on the workload (TT) | none stated | tile 14.75 mW, block 280.72 mW | f964707, release run |
| continuous integration | green, near 30 minutes | 22 of 22 steps, 1,218 s, the ECO stage included | f964707, `.ci/run` with an empty `HOME` |

The SRAMs have a typical timing view only, so their paths carry a 10%
derate, and their power and the IR figures that include it are estimates.

## What moved from release 1.3

Figures of release 1.3 are from its release run (commit cc77895), those of
release 1.4 from the release run above, ECO level. The tile and release
1.3's top did not move: both final DEF files are byte-equal to release
1.3's, and their GDS files differ only in the write dates that the GDS
writer stamps (`scripts/gds_digest`).

| figure | release 1.3 | release 1.4 |
|---|---|---|
| τ field at the soft port | τ₅, 0 after a reset without a variance packet | max(τ₅, 1) |
| top cells, placed | 18,991 | 18,996 (five ECO gates) |
| soft_data[8] register D, setup at SS (flow) | +266.0 ps | +28.2 ps |
| top setup and hold at sign-off | +24.1 ps, +5.8 ps | +22.2 ps, +5.4 ps |
| flat timing setup and hold | +17.6 ps, +8.0 ps | +17.6 ps, +8.0 ps |
| top wire | 344,017 µm | 344,081 µm |
| power, block | 280.72 mW | 280.72 mW |
| pins, outline, abstract LEF, clock tree | as placed in release 1.3 | unchanged (LEF byte-equal, frozen check 0 changes) |

The top's sign-off slacks fell by 1.9 and 0.4 ps with no change to either
path: sign-off chose another register near the mean clock arrival as the
reference of the port budgets ([runs/eco.rst](runs/eco.rst)).

## What is closed and what is open

Closed in this release: the τ floor at the soft port, made as an ECO of
five cells that keeps every start cell, pin and clock branch of release
1.3, proved equal to the patched RTL and signed off at its own level; the
frozen levels rebuilt byte-equal to release 1.3; a unit bench that checks
the floor on every τ bit, which the locked bench's cases do not reach.

Open, with the reason for each:

- The locked bench reaches the floor only through the case midreset and
  τ values that set bits 9, 10, 12 and 13, so it would miss a floor that
  ignores another bit. The collector's unit bench (`make eco-floor`) and
  the equivalence proofs cover that; sign-off's mutants drew none in the
  floor's lines.
- The top's hold margin is +5.4 ps at sign-off. The port hold trim keeps
  the flow's 8 ps on the input port paths, and sign-off reads the worst of
  them (scan_in[14]) at +5.4 ps. Sign-off's choice of the reference
  register near the mean clock arrival moved the port slacks by 0.4 ps
  (hold) and 1.9 ps (setup) between release 1.3 and the ECO, with no path
  changed.
- The flow does not aim at a balance between the tiles' registers and the
  top's. Keeping the SRAM clock buffers off the tiles' nets brought the
  two within 6 ps, which flat timing counts in the port reference, but
  that is a measured side effect of the SRAM taps.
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
| `make eco-vaasa_det_eco gds-vaasa_det_eco` | the τ floor ECO on the routed top of the same build, its views and GDS, and the list of changed cells and nets |
| `make eco-sources` | the patched copy of the RTL and model under `build/vaasa_det_eco/src` and the cases regenerated from it |
| `make eco-bench eco-midreset eco-floor eco-xcheck` | the bench on the patched copy, the midreset check of both RTL versions, the collector's τ floor unit bench, the four-state reset check |
| `make equiv-vaasa_det_eco` | equivalence of the ECO's netlist with the patched RTL |
| `make signoff` | the tile and the top rebuilt, the ECO, the sign-off command on all three, then the own scripts; one line a step, and failure at the end if any step failed |
| `make handoff` | the integration views of the tile and the ECO's top in `build/handoff`, each read back |
| `make flat-timing` | flat timing of the top with the eight routed tiles, func and shift at SS and FF, and the tile-to-top clock offset |
| `make power-det_tile` | sign-off's power check alone on the routed tile (or on `POWER_LAYOUT`), and its power summed by unit (`scripts/power_breakdown`) |
| `make arrival-det_tile` | the routed tile's mean clock arrival at SS, TT and FF |
| `make block-power` | the block's power as sign-off counts it and by the specification's method, from the release run's folders |
| `make recover-det_tile` | the tile's power recovery stage after routing, with its list of changes in `build/det_tile/recover.rpt` |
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
  [release record](runs/release.rst) and the [ECO record](runs/eco.rst).
- [Tools](tools/README.rst): the tools, their versions and the step each
  one runs.
