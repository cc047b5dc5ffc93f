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

**Status: the tile is signed off, the block is not yet.** `det_tile` gave
SIGNOFF PASS in one whole run. The last whole run of `vaasa_det` passed 28
checks and failed only `record`, on a pending row that the run itself made
stale, with `levels` open because the tile's passing run was still in
progress; `levels` alone now passes, and the next whole run of the top is
the one that can sign it off. The flat timing of the top with its eight
routed tiles misses by 5.4 ps on one input port path, and the flow's own
extraction of the routed top reads −0.8 ps where sign-off reads +1.7 ps.
Both stand in `signoff/pending`.

The RTL is frozen at commit 9f58e34. The register-file read takes one cycle
from the address register to the lane operand register, and the H broadcast
four cycles from the H macro address register to every tile's lane operand
register, as the architecture fixed them.

## Targets and measured results

Runs are named by their output folder under `build/`, and the records in
[runs/](runs/README.rst) give the reports' lines.

| target | specification | measured | commit, run |
|---|---|---|---|
| group interval at L = 4 | at most 4,300 cycles | 4,128 cycles | 9f58e34, whole sign-off of vaasa_det |
| soft words against the model | all equal | all equal in 10 of 10 bench runs, RTL and both netlists | 9f58e34, same run (bench, gatesim) |
| coverage, lines and branches | at least 90% | top 99.8% and 99.4%, tile 100% and 99.2% | 8c884b2, `so-cov-top`, `so-cov-tile` |
| mutants caught | 26 of 30, 14 of 20 in control | top 30 and 20, tile 30 and 17 | 8c884b2, same runs |
| lanes per tile | 2 to 4 | 4 | 44a5e08, `make lane-counts` |
| tile cells | about 37,000 | 28,599 synthesized, 33,722 placed | 9f58e34, `so-tile-rerun` |
| top cells | about 28,000 | 8,255 synthesized | 9f58e34, whole sign-off of vaasa_det |
| block cells | about 325,000 | 236,817 synthesized, 297,619 placed (8 × 33,722 + 27,843) | 3717134, the final DEFs |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 9ef083e, whole run `build/signoff/det_tile` |
| top sign-off | SIGNOFF PASS | 28 checks pass, record failed on a stale pending row, levels open | 3717134, whole run with --record |
| tile setup and hold slack, every mode and corner | at least 0 | +27.7 ps, +6.9 ps | 9ef083e, whole run |
| top setup and hold slack, every mode and corner | at least 0 | +1.7 ps, +6.0 ps | 3717134, whole run with --record |
| flat timing, top with eight tiles | at least 0 | −5.4 ps setup, func SS (listed) | 9f58e34, `make flat-timing` |
| tile outline and utilization | about 1.4 : 1, 64% after routing | 112.32 × 79.92 µm, core 110.16 × 77.76 µm, 63.1% | 9f58e34, `so-tile-rerun` |
| top outline | about 2 : 1, channels at most 12 µm | 495.28 × 246.84 µm, channels 12.0 µm | 9f58e34, `make check-vaasa_det` |
| SLVT share | at most 32% at each level | tile 14.8% of 33,722 cells, top 8.5% of 27,843 (routed) | 3717134, `scripts/slvt_share` on each final DEF |
| tile static IR drop | 0.5% | 0.22% | 9f58e34, `so-tile-rerun` |
| top static IR drop | 2.5% | 1.48% VDD, 1.37% VSS | 9f58e34, whole sign-off of vaasa_det |
| tile clock slew at TT | at most 60 ps | 29.7 ps | 9f58e34, `so-tile-rerun` |
| power on the workload (TT) | none stated | tile 14.5 mW, block 278.8 mW | 9f58e34, the two runs above |

The SRAMs have a typical timing view only, so their paths carry a 10%
derate, and their power and the IR figures that include it are estimates.

## Building

The build needs the installed sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD and KLayout, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make ci` | the checks of every landing, ending in a line `N passed, N failed` (the test command) |
| `make gds-det_tile views-det_tile` | the tile from RTL to GDS and its routed LEF, Liberty and SPEF |
| `make gds-vaasa_det` | the top from RTL to GDS, with the tile's views |
| `make signoff` | both levels rebuilt, the sign-off command on each, then the own scripts |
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
