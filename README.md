# Vaasa-DET

Vaasa-DET is an uplink MIMO detector for a 64-antenna, 16-layer radio. It
runs four iterations of approximate message passing (AMP) on every
subcarrier and returns a soft symbol, its variance and a group tag for each
layer. The block is hardened in ASAP7 at 1.41 GHz (709 ps) as eight
instances of one logic-only tile, `det_tile`, under the top level
`vaasa_det`, which holds the stream interfaces, the feeders and 18 SRAMs.

<img src="runs/vaasa_det_placed.png" width="640" alt="vaasa_det placed: eight tiles in two rows around the SRAM spine">

The picture shows the placed top level: the north row of tiles, the spine
with the residual, observation and H macros, and the mirrored south row.

**Status: not signed off.** Both levels are placed at the real clock. The
clock tree, routing and the whole sign-off run are the next work, and the
open items stand in `signoff/pending`.

## Targets and measured results

| target | specification | measured | commit, run |
|---|---|---|---|
| group interval at L = 4 | at most 4,300 cycles | 4,128 cycles | 77e6ce4, `signoff run --only lock,design,bench` (vaasa_det) |
| soft words against the model | all equal | all equal in 10 of 10 bench runs | 77e6ce4, same run |
| lanes per tile | 2 to 4 | 4 | 44a5e08, `make lane-counts` |
| tile cells (synthesis) | about 37,000 | 28,599 | 44a5e08, `make synth-det_tile` |
| top cells (synthesis) | about 28,000 | 8,025 | 44a5e08, `make synth-vaasa_det` |
| block cells (synthesis, 8 tiles and top) | about 325,000 | 236,817 | 44a5e08, the two above |
| tile setup slack, SS func, placed, ideal clock | within 35 ps of met | +55.6 ps | 44a5e08, `make place-det_tile` |
| top setup slack, SS func, placed, ideal clock | within 35 ps of met | +75.7 ps | 44a5e08, `make place-vaasa_det` |
| tile outline | about 1.4 : 1 | 112.32 × 79.92 µm (1.405) | 44a5e08, `make floorplan-det_tile` |
| tile utilization | 64% after routing | 59% placed | 44a5e08, `make place-det_tile` |
| top outline | about 2 : 1, channels at most 12 µm | 495.28 × 246.84 µm, channels 12.0 µm | 44a5e08, `make check-vaasa_det` |
| SLVT share | at most 32% at each level | tile 16.1%, top 1.8% (placed) | 44a5e08, `scripts/slvt_share` |
| tile static IR drop | 0.5% | 0.87% VDD, 1.28% VSS (placed, default activity, estimate) | 44a5e08, `make place-det_tile` |
| top static IR drop | 2.5% | 1.35% VDD, 1.87% VSS (placed, tiles at an estimated 120 mW each) | 44a5e08, `make ir-vaasa_det` |

Figures from placement use ideal clocks and estimated wires. The tile's IR
figure rests on the placer's default switching activity, not on the
workload, and the top's on a planning figure for the tiles' power.

## Building

The build needs the installed sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD and KLayout, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make ci` | the checks of every landing, ending in a line `N passed, N failed` (the test command) |
| `make place-det_tile views-det_tile` | the tile from RTL to a placed database and its abstract views |
| `make place-vaasa_det check-vaasa_det ir-vaasa_det` | the top placed, its floorplan checked, its IR drop |
| `make lane-counts` | cell counts of the tile at L = 2, 3 and 4 |
| `tests/run_bench` | the testbench runs in the simulator |
| `python3 model/test_model.py` | the reference model's self-checks |

Results go to `build/`, which is never committed.

## Documents

- [Specification](doc/spec.rst): arithmetic, schedule, storage and resets.
- [Interface](doc/interface.rst): ports, packets, tile pins and the outcome
  of requests that meet.
- [Floorplan](doc/floorplan.rst) and [tile port budgets](doc/budgets.rst).
- [Verification plan](doc/verification.rst) and
  [design review](doc/design_review.rst).
- [Runs](runs/README.rst): the table of runs and their records.
