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

## Release 1.6

Release 1.6 fixes the clock latency of both levels as budgets and builds
both trees to them ([doc/plan.rst](doc/plan.rst), section "Release 1.6:
clock latency by budget"). It also gives the last register banks that ran
on the free clock a clock gate each: in every tile the pin registers of
the command fields, the slice, the residual word, the configuration fields
and the drain address, and in the top the two register stages at each end
of the 32 tile scan chains ([runs/gates.rst](runs/gates.rst)). No
functional output changes. The tile, the top and the τ floor ECO were laid
out again from synthesis. The τ floor ECO's patches in `eco/` apply to the
new top unchanged, so no ECO or metal-change script has gone out of use.

**Release 1.6 is not signed off.** One
`make signoff` on a clean checkout of commit 827a75f, with an empty
`build/`, ends SIGNOFF OPEN at all three levels, and the open item is the
same at each: the tile's power goal of 13.27 mW, which the tile misses at
13.986 mW and which `signoff/pending` lists. `det_tile` passed its other
27 checks, `vaasa_det` 29 and `vaasa_det_eco` 30, where `levels` carries
the tile's open goal up. All 30 steps passed, the last of them `make
handoff`, which read back 11 of 11 views ([runs/release.rst](runs/release.rst)).
The run at aa4bcdb before it had given the same layouts and figures, but
its hand-off failed the top's netlist with the func constraints on 128
unconstrained endpoints: the scan pipeline's, whose clocks scan_en stops in
func. The readback now counts such endpoints apart and fails on any other
([runs/handoff.rst](runs/handoff.rst), section Release 1.6). A first run
at 5dd793f had failed `record` at the top on its power alone, 274.12 mW
against release 1.4's row of 280.72 mW, and was stopped; the power rows
were then renewed.

What is in the flow:

- The pin register banks open on their valid pins and the scan pipeline
  stages on scan_en (commit 18fa3a9). `make pin-gates` drives every tile
  pin with new random bits in every cycle, fails when a bank takes a value
  without its load condition, and must fail on a copy of the RTL with any
  one bank, or the pipeline, on the free clock. It runs in CI and `make
  signoff`.
- The tile reaches an insertion budget of 225, 165 and 131 ps at SS, TT
  and FF (no driver on its clock pin, tolerance 5 ps) through a root delay
  stage of two cells, the second sized on the routed, extracted tile. The
  gated tile reads 225.5, 165.0 and 130.9 ps (`make arrival-det_tile`);
  with one stage cell it reached only 215.2 ps at SS.
- The top hangs the tiles on a trunk of its own and its registers on a
  chain of the tile's buffer kinds. On the extracted top a trim aims each
  tile's buffer at the block's budget less the tile's, sizes the buffers
  that clock one register group without ports alone toward the block's
  mean, and sizes the head and its matched stage against the balance
  target and the block's band (commit 5bfbb10).
- The block's insertion is published at 452, 346 and 286 ps with a
  tolerance of 5 ps, and the top's constraints widen every port budget by
  that tolerance. The integration notes give both budgets.
- Flat timing counts the port budgets from the top's own registers, as
  sign-off and the hand-off constraints do. On release 1.5's top at FF,
  `chan_data[36]` hold reads +8.0 ps against +2.8 ps with the old reference.
- `make balance-check` and `balance-check-eco` measure both insertions and
  each register group's offset from the tiles at every corner, fail outside
  a budget or the target, and fail on bad copies of their figures in every
  run. They run in CI and `make signoff`.
- Unit testbenches for the tile's control mutants 91, 95 and 96 (`make
  residual-unit`, `regfile-write`, `sequencer-unit`), each seen to fail on
  its mutant; mutant 91 shows only with products two cycles behind the
  residual word, which the tile never gives.

Release 1.6's figures are from the release run at 827a75f (sign-off
reports and step logs), except the tile insertion from `make
arrival-det_tile` on a build of the same tile. Release 1.5's are from its
release run:

| figure | release 1.5 | release 1.6 |
|---|---|---|
| tile insertion SS/TT/FF, no driver | 200.0/146.8/116.4 ps (natural) | 225.5/165.0/130.9 ps |
| block insertion SS/TT/FF (balance check) | 447.5/338.2/276.4 ps | 451.9/344.3/284.0 ps |
| group offsets from the tiles, SS | -8.5 to +6.3 ps | -14.0 (top), -13.9 (ECO) to +6.3 ps |
| group offsets, TT | -5.4 to +7.8 ps | -11.2 to +0.2 ps |
| group offsets, FF | -2.9 to +9.7 ps | -8.6 to -2.7 ps |
| tile sign-off setup/hold | +12.1/+7.4 ps | +10.0/+7.6 ps |
| top and ECO sign-off setup/hold | +20.0/+6.1 and +16.9/+6.1 ps | +6.3/+3.4 ps at both, with the widened port budgets |
| flat timing setup/hold, top and ECO | +4.9/+2.8 ps (old reference) | +3.4/+3.1 ps at both |
| tile power | 14.142 mW | 13.986 mW |
| block power as sign-off counts it | 275.88 mW | 274.12 mW |
| continuous integration | 24 of 24, 2,051 s | 30 of 30 on a clean clone of 827a75f, 1,758 s in its steps, empty `HOME` |

The power levers, each judged before the gates on the balanced top of
commit b8de1de (`runs/power.rst`, `runs/recover.rst`, `runs/wire.rst`):

| lever | tile power | tile sign-off timing | top checks | kept |
|---|---|---|---|---|
| tree D with its root stage | 14.114 mW | met | met | yes |
| recovery by part with priced buffers | 14.026 mW | met | top setup -1.8 ps at the obs inputs | no |
| tree B (BUFx8 root), two stage cells | 13.758 mW | met | flat setup -1.3 ps, balance check fails | no |
| tree G, tree E | 13.958, 13.976 mW | met | flat setup -7.5, -7.0 ps | no |
| tree A | 14.131 mW | met | flat setup -8.0 ps | no |
| slack given to power from global placement on | 13.873 mW | met | top setup -5.6 ps, balance check fails | no |
| activity-weighted placement, stall found and fixed | 13.917 mW | met | not judged on the balanced top | no |

Every lever that met the tile's own checks was lost at the top, in the
same place: the top is rebuilt from synthesis on every new tile view, and
the setup of the observation input ports, at about 0 to 6 ps, moves by
5 to 25 ps from build to build. Put into D's unchanged top,
every tree candidate passed flat timing. The weaknesses and what is open
are listed in [runs/clock.rst](runs/clock.rst).

The gates then took tree D's tile from 14.114 to 13.986 mW, mostly in the
tile's port registers (0.578 to 0.449 mW). None of the levers above was
judged again on the gated tile.

## Release 1.5

Release 1.5 lowers the tile's power on the workload by implementation
alone, with the RTL, the testbench, the outline, the pins and every timing
limit kept. The tile's clock tree has fewer and smaller buffers, and a
stage after routing sizes cells down and removes hold and repair buffers
wherever every path keeps the pre-route margins. The top was built again
on the new tile's views, and release 1.4's τ floor ECO was applied to it
again. [runs/power.rst](runs/power.rst) records the breakdown and each
lever, [runs/top.rst](runs/top.rst) the top on the new tile and
[runs/release-1.5.rst](runs/release-1.5.rst) the release run.

**Release 1.5 is not signed off.** One `make signoff` on a clean
checkout of commit f1a54b3, with an empty `build/`, ends SIGNOFF OPEN at
all three levels, and the open item is the same at each: the tile's power
goal of 13.27 mW, which the tile misses at 14.142 mW and which is listed
in `signoff/pending`. `det_tile` passed its other 27 checks. At
`vaasa_det` (29 passed) and `vaasa_det_eco` (30 passed, `frozen`,
`record` and all six goals included) the one open check is `levels`,
which carries the tile's open goal up to the top. The run rebuilt the
tile, the top and the ECO from RTL to GDS and then ran every own script:
flat timing of both tops with the eight routed tiles, the scan shift
through all 36 chains of both, the scan capture, the four-state reset
check of both RTL versions, the midreset check, the collector's τ floor
unit test, equivalence of the ECO's netlist with the patched RTL, the
floorplan, pin and abstract checks and the SLVT share: 22 steps, none
failed. `make handoff` in the same checkout then read back every view of the ECO's top
and the tile, 11 of 11 in 281 s, with no document written again after the run.

The power goal was missed after the plan's three levers and one more
attempt, each measured with sign-off's power check on the routed tile:

| lever | tile power on the workload | kept |
|---|---|---|
| release 1.4 | 14.752 mW | baseline |
| clock tree with fewer and smaller buffers (tree D) | 14.190 mW | yes |
| recovery after routing, on tree D (run J) | 14.142 mW | yes |
| activity-weighted placement, on release 1.4's tree | 14.242 mW | no: global placement stalled in clean builds |
| slack given to power in every repair, on tree D | 13.868 mW | no: flat timing missed hold by 5.1 ps |

The block's power, both ways (`make block-power`, release run):

| part | as sign-off counts it | by the specification's method |
|---|---|---|
| 8 tiles | 113.14 mW (release 1.4: 118.01) | the same |
| top's own cells | 9.51 mW (9.46) | the same |
| 18 SRAMs, their Liberty views | 101.24 mW (101.24) | not counted |
| 18 SRAMs at full rate | 52.00 mW | 52.00 mW |
| block | 275.88 mW (280.72) | 174.65 mW (179.48) |

Sign-off adds the specification's full-rate figure of each SRAM to the
power that the kit's Liberty view of that SRAM already gives, so its 153
mW for the SRAMs is about three times the specification's 52 mW.

Release 1.4 (commit f964707, record in
[runs/release-1.4.rst](runs/release-1.4.rst)), release 1.3 (commit
cc77895, [runs/release-1.3.rst](runs/release-1.3.rst)), release 1.2
(commit f0224b0, [runs/release-1.2.rst](runs/release-1.2.rst)), release
1.1 (commit 61d27af, [runs/release-1.1.rst](runs/release-1.1.rst)) and
release 1.0 (commit 9800005, signed off from commit 2888034,
[runs/release-1.0.rst](runs/release-1.0.rst)) stay buildable from their
commits. Release 1.4 is release 1.3's routed top with the τ floor ECO at
the soft port. From release 1.5 on, `make signoff` no longer compares the
rebuilt layouts with release 1.3's, since the tile changed; the ECO's
`frozen` check compares it with the top of the same build. The top's pins
are fixed from release 1.3 on: the floorplan check of every build compares
the routed top's pins with the table in the integration notes and fails
on a pin that has moved, been added or gone.

## Targets and measured results

"Release run" is the `make signoff` run of release 1.6 above, at commit
827a75f; its figures come from the three sign-off reports
(`build/signoff/*/report.json`) and the step logs in `build/signoff-steps`.
Slacks are the worst over modes and corners. "ECO" is the level
`vaasa_det_eco`, the top that is handed off. [runs/](runs/README.rst) keeps
the records.

| target | specification | measured | commit, run |
|---|---|---|---|
| tile power on the workload (TT) | release 1.5 goal: at most 13.27 mW, 10% under release 1.4 | 13.986 mW (release 1.5: 14.142, release 1.4: 14.752), goal missed and listed in `signoff/pending` | 827a75f, release run (tile `goals`) |
| clock gates | a clock gate on every register bank | the tile's pin register banks and the top's scan pipeline stages gated; `make pin-gates` passes and fails on each of six copies with one bank or the pipeline on the free clock | 827a75f, release run (`pin-gates`) |
| tile and block clock insertion | published budgets, tile 225/165/131 ps and block 452/346/286 ps at SS/TT/FF, ±5 ps | tile 225.5/165.0/130.9 ps, block 451.9/344.3/284.0 ps, every register group within its target | 0c0b936 build (`make arrival-det_tile`); 827a75f, release run (`balance-check`, `balance-check-eco`) |
| block power on the workload (TT) | none stated | as sign-off counts it 274.12 mW, by the specification's method 172.88 mW | 827a75f, release run, `make block-power` |
| τ field of the soft word | max(τ₅, 1) from release 1.4 | midreset: release 1.3's RTL fails against the regenerated cases, the patched RTL passes; unit bench of the collector passes | 827a75f, release run (`eco-midreset`, `eco-floor`) |
| ECO netlist against the patched RTL | equal | equivalent (own proof and sign-off's `equiv` and `rtl`) | 827a75f, release run (`equiv-vaasa_det_eco`, ECO sign-off) |
| ECO size | at most 20 cells added, none removed or moved, at most 40 nets rerouted | 5 cells added, 0 removed, 0 moved, 21 nets rerouted | 827a75f, release run (ECO `goals`) |
| ECO keeps ports, pins, pin order, outline, placement and clock tree of the top it starts from | no change | 0 changes in each (ECO `frozen`) | 827a75f, release run |
| group interval at L = 4 | at most 4,300 cycles | 4,128 cycles | 827a75f, release run (bench) |
| soft words against the model | all equal | all equal in every bench run on the RTL and on the synthesized and final netlists, at every level (`bench`, `gatesim`) | 827a75f, release run |
| coverage, lines and branches | at least 90% | tile 100% and 99.07%, top and ECO 99.39% and 99.35% | 827a75f, release run |
| mutants caught, all and control | at least 85% (26 of 30) and 70% (14 of 20) | tile 30 of 30 and 17 of 20, top and ECO 30 of 30 and 20 of 20 | 827a75f, release run |
| tile cells | plan: about 8,000 in the register file | 30,865 synthesized, 35,786 placed | 827a75f, release run |
| top cells | plan corrected at RTL freeze: 8,255 synthesized | 8,343 synthesized, 18,972 placed; ECO 8,355 synthesized from the patched RTL, 18,977 placed | 827a75f, release run |
| block cells | plan: 325,000 | 305,265 placed (8 × 35,786 + 18,977) | 827a75f, release run |
| sign-off | SIGNOFF PASS | OPEN at all three levels, only for the tile's power goal: tile 27 passed, top 29, ECO 30 | 827a75f, release run |
| hand-off views | every view read back | 11 of 11: LEF, GDS and pin tables of both levels, the tile's Liberty at three corners within 0.72 ps, the top's netlist with each mode's constraints (func: 128 endpoints static, none other unconstrained) | 827a75f, release run (`handoff`) |
| tile setup and hold slack | at least 0 | +10.0 ps, +7.6 ps | 827a75f, release run |
| top setup and hold slack | at least 0 | top +6.3 ps, +3.4 ps; ECO the same | 827a75f, release run |
| flat timing, top with eight tiles | at least 0 | top and ECO: setup +3.4 ps (func SS), hold +3.1 ps (FF) | 827a75f, release run (`flat-timing`, `flat-timing-eco`) |
| port skew about the mean arrival | at most 35.45 ps | tile 17.7 ps, top and ECO 32.2 ps | 827a75f, release run |
| clock slew at TT | at most 60 ps | tile 39.6 ps, top and ECO 39.6 ps | 827a75f, release run |
| tile outline and utilization | about 1.4 : 1, 64% after routing; die area at most 9,149 µm² | 111.456 × 82.08 µm (9,148.3 µm²), 63.4% | 827a75f, release run |
| top outline | about 2 : 1, channels at most 12 µm; die area at most 123,527 µm² | 491.824 × 251.16 µm, unchanged | 827a75f, release run |
| SLVT share | at most 32% at each level | tile 8.38% of 35,786 cells, top 17.69% of 18,972, ECO 17.71% of 18,977 | 827a75f, release run (`scripts/slvt_share`) |
| tile static IR drop | at most 0.5% | 0.13% VDD, 0.13% VSS | 827a75f, release run |
| top static IR drop | at most 2.5% | top and ECO 1.36% VDD, 1.21% VSS | 827a75f, release run |
| continuous integration | green, near 30 minutes | 30 of 30 steps on a clean clone of 827a75f, 1,758 s in its steps | 827a75f, `.ci/run` with an empty `HOME` |

The SRAMs have a typical timing view only, so their paths carry a 10%
derate, and their power and the IR figures that include it are estimates.

## What moved from release 1.5

Figures of release 1.5 are from its release run (commit f1a54b3), those of
release 1.6 from the release run above. Top-level rows give the ECO's top,
which is the one handed off.

| figure | release 1.5 | release 1.6 |
|---|---|---|
| tile power on the workload | 14.142 mW | 13.986 mW |
| tile clock power (sign-off's clock figure) | 2.304 mW | 2.268 mW |
| tile internal, switching, leakage power | 8.435, 5.627, 0.080 mW | 8.279, 5.636, 0.071 mW |
| block power, as sign-off counts it | 275.88 mW | 274.12 mW |
| block power, by the specification's method | 174.65 mW | 172.88 mW |
| top's own cells' power | 9.51 mW | 8.99 mW |
| tile placed cells | 35,333 | 35,786 |
| tile setup and hold at sign-off | +12.1 ps, +7.4 ps | +10.0 ps, +7.6 ps |
| tile mean clock arrival SS / TT / FF, with the driver | 213.3 / 155.5 / 122.3 ps | 227.9 / 166.9 / 132.4 ps |
| tile port skew (func SS), clock slew (TT) | 11.3 ps, 38.9 ps | 17.7 ps, 39.6 ps |
| tile wire | 158,371 µm | 162,696 µm |
| top placed cells | 20,116 | 18,977 |
| top setup and hold at sign-off | +16.9 ps, +6.1 ps | +6.3 ps, +3.4 ps |
| flat timing setup and hold | +4.9 ps, +3.1 ps | +3.4 ps, +3.1 ps |
| top mean clock arrival SS / TT / FF | 445.7 / 337.7 / 276.6 ps | 452.8 / 346.1 / 286.2 ps |
| top port skew | 21.6 ps | 32.2 ps |
| top IR drop VDD / VSS | 1.43% / 1.21% | 1.36% / 1.21% |
| pins, outline | as placed in release 1.3 | unchanged |

The tile's port registers took 0.578 mW in release 1.5's tree D and
0.449 mW behind their gates. The top's setup margin sits at the observation
input ports, whose hold padding at FF the trim now leaves where the hold
repair put it ([runs/gates.rst](runs/gates.rst)).

## What is closed and what is open

Closed in this release: clock insertion built to published budgets at both
levels and checked by the balance check in CI and `make signoff`; clock
gates on the tile's pin register banks and on the top's scan pipeline
stages, with unit benches that fail on each bank left on the free clock;
a group trim that brings the top's register groups within their target;
eight corrections to the specification, the interface description and the
integration notes.

Open, with the reason for each:

- The tile's power goal of 13.27 mW is missed at 13.986 mW and listed in
  `signoff/pending`, so no level is SIGNOFF PASS. 5.7 mW of the tile is
  in its 6,163 registers, which the RTL fixes. The levers that met the
  tile's own checks before the gates (tree B 13.758, slack for power
  13.873, activity weights 13.917 mW) each failed on the rebuilt top and
  were not judged again on the gated tile ([runs/power.rst](runs/power.rst),
  [runs/clock.rst](runs/clock.rst)).
- The top's setup margin is +6.3 ps, at the observation input ports. Sign-off
  credits no common clock path for an input delay that names a reference
  pin, so those paths pay about 10% of the insertion on each side, and
  their margin moved by up to 14 ps between the top trim variants
  ([runs/gates.rst](runs/gates.rst)).
- The soft group lies 14.0 ps before the tiles at SS, against a target of
  15 ps; flat timing's hold margin is +3.1 ps at FF.
- The scan pipeline stages now hold in the capture cycle. No ATPG was run,
  so the block's stuck-at coverage is not measured, and the scan capture run
  checks the lane read ports at L = 4 only.
- Sign-off's mutant run of the tile caught 17 of 20 control mutants. The
  three survivors (91, 95, 96) and the slicer's sum_a[0] are caught by the
  project's unit benches ([doc/verification.rst](doc/verification.rst)).
- The router adds its cures against crosstalk on the top's global routes.
  Sign-off does not analyse crosstalk, so they are kept
  ([runs/closure.rst](runs/closure.rst)).
- Sign-off's DRC runs its deck on a sample of windows, and the kit has no
  device-level LVS deck. The SRAMs are empty cells in the GDS and have a
  typical timing view only.
- In func the scan pipeline's 128 registers take no clock, since scan_en
  is held low there and their gates open on scan_en alone. A timer's check
  of the func constraints lists 128 of the pipeline's endpoints as
  unconstrained (`scan_out[0]` to `scan_out[31]`, the tiles' scan inputs
  and the second stages' D pins). They are static in func and timed in
  shift. The hand-off readback counts them apart; no exception was written
  for them, since a false path would not take them off the timer's list.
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
| `make signoff` | the tile and the top rebuilt, the ECO, the sign-off command on all three, then the own scripts and last `make handoff`; one line a step, and failure at the end if any step failed |
| `make handoff` | the integration views of the tile and the ECO's top in `build/handoff`, each read back |
| `make flat-timing` | flat timing of the top with the eight routed tiles, func and shift at SS and FF, with the port budgets counted from the top's own registers, and the tile-to-top clock offset |
| `make balance-check` (`balance-check-eco`) | the tile's and the block's clock insertion and each register group's offset from the tiles at SS, TT and FF against the budgets in `flow/clock_budget.tcl`, and the check's own failing cases |
| `make power-det_tile` | sign-off's power check alone on the routed tile (or on `POWER_LAYOUT`), and its power summed by unit (`scripts/power_breakdown`) |
| `make arrival-det_tile` | the routed tile's mean clock arrival at SS, TT and FF, without and with a driver on its clock pin |
| `make block-power` | the block's power as sign-off counts it and by the specification's method, from the release run's folders |
| `make recover-det_tile` | the tile's power recovery stage after routing, with its list of changes in `build/det_tile/recover.rpt` |
| `make hold-census` | the top's hold buffers counted by the pin their chain ends on |
| `make extraction-gap` | the flow's extraction against sign-off's on the routed top, after a sign-off run of the top |
| `make lane-counts` | cell counts of the tile at L = 2, 3 and 4 |
| `make regfile` | the unit-level run of the register file at L = 2, 3 and 4 |
| `make scan-capture` | the scan capture of the lane read ports on the routed tile |
| `make slicer-sum` | the unit bench of one slicer's sum and slope count, and its required failure on a copy with sum_a[0] stuck at 1 |
| `make residual-unit regfile-write sequencer-unit` | the unit benches of the tile's control mutants 91, 95 and 96, each with its required failure on a copy with its mutant |
| `make pin-gates` | the unit benches of the tile's pin register gates and the top's scan pipeline gates, and their required failure on six copies with one bank or the pipeline on the free clock |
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
- [Implementation plan](doc/plan.rst): what each release since 1.5 changes in
  the implementation, and why.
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
