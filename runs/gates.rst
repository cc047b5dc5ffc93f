Clock gates on the pin registers and the scan pipeline
======================================================

Two kinds of register bank took a clock edge in every cycle. In each tile
the input pin registers of the command fields, the slice, the residual word,
the configuration fields and the drain address (209 flops at L = 4) ran on
the free clock, and at the top so did the two register stages on each of the
32 tile scan chains (128 flops), which carry nothing in functional
operation. Commit 18fa3a9 puts each tile bank behind its own clock gate,
opened by its valid pin, and gives each stage of each tile's four chains a
gate that scan_en opens. No output changes: every use of a tile bank is
qualified by the valid bit registered beside it, and the bench passes all
11 runs in both simulators. ``make pin-gates`` checks the gating itself
(``doc/verification.rst``).

Both levels were laid out again from synthesis. The figures below are from
builds in ``build/`` of the working tree at the commits named, with four
threads.

Tile
----

With the pin registers gated, the tree with its root stage came out faster
than tree D's. The largest stage, a BUFx4 of the slower flavour, reached
215.2 ps at SS and 122.4 ps at FF against the budget of 225 and 131 ps, so
``clock_stage`` failed 9.8 ps short (``build/det_tile/clock_stage.rpt``)::

    chosen    BUFx4_ASAP7_75t_L    slow 215.2 ps (budget 225.0)  fast 122.4 ps (budget 131.0)
    Error: clock_stage.tcl, 110 clock_stage: insertion -9.8 ps off the budget, over the tolerance of 5.0 ps

The stage now has two cells, a BUFx4 at the pin and the sized cell that
drives the wire to the root (commit 0c0b936)::

    as routed   BUFx4_ASAP7_75t_L     slow 239.2 ps (budget 225.0)  fast 136.2 ps (budget 131.0)
    final       BUFx10_ASAP7_75t_SL   slow 225.5 ps (budget 225.0)  fast 130.9 ps (budget 131.0)

``make arrival-det_tile`` gives 225.5, 165.0 and 130.9 ps with no driver
and 229.6, 168.0 and 132.9 ps with the constraints' driver. The slow view's
clock-tree arcs run from 202.2 to 241.6 ps and the fast view's from 114.8
to 140.7 ps.

The recovery stage then broke one hold end in every attempt, a scan input
that fell from 9.86 to 9.59 ps with no changed cell on its path or its
clock, so no exclusion could mend it::

    recover: attempt 5 resized 2762, removed 266, rerouted 2407 nets, 0 setup and 1 hold ends broken, 0 limit violations
    recover:   u_sequencer.entry_q[6]$_SDFF_PP0_/SI hold 9.86 -> 9.59

That is the coupling of rerouted neighbours that the wire tolerance is for,
so the tolerance is now 0.3 ps. The stage converged in its third attempt.

Sign-off's slack, clocks, electrical, sdc and parasitics checks passed on
the tile at +10.0 ps of setup and +7.6 ps of hold (``build/so/tile1``).
Sign-off's power check (``make power-det_tile``) reads 13.986 mW against
14.114 mW for tree D's tile at b8de1de, with the tile-level port registers
down from 0.578 to 0.449 mW and the clock gates up from 0.137 to 0.147 mW
(``power/breakdown-1.6-gates.rst``).

Top
---

The top's flow of b8de1de, run on the new tile, failed the balance check
and sign-off's setup at the observation ports. We built variants side by
side, each top from synthesis on the same tile, and read the balance
check, sign-off's slack check and flat timing:

==========================================  =========================================  ==============  ===============
top                                         balance check                              sign-off (ps)   flat (ps)
==========================================  =========================================  ==============  ===============
gates on the tree, trim of b8de1de          block 463.6 and 352.0 ps at SS and TT,     -1.5 / +4.3     not run
                                            bank -16.0 at SS and -11.8 at FF
no gates on the stages (release 1.5's       block 461.2, 353.4 and 292.9 ps            -2.0 / +5.7     not run
RTL), for comparison only
gates off the tree, hung on taps after it;  25 of 25                                   -7.7 / +4.4     -9.0 / +5.2
tile buffers aimed at the budget, head
weighing the block's band
as above, routed hold margin 3.5 ps         not run                                    -3.8 / +2.7     not run
gates on the tree, new trim, margin 3.5     block 457.1 at SS, bank -15.9 and -12.7    +5.6 / +3.4     +3.4 / +3.1
as above, one gate per stage and pipeline   bank -10.7 at FF                           -3.9 / +3.1     not run
as above with 32 gates, group trim of       25 of 25                                   +0.4 / +3.4     -0.9 / +3.7
every group
group trim of the groups without ports      25 of 25 (block 451.9, 344.3, 284.0 ps)    +6.3 / +3.4     +3.4 / +3.1
==========================================  =========================================  ==============  ===============

Three causes showed. First, the old trim sized each tile buffer toward
the tiles' own mean, which slowed the early tiles, and it sized the head
for the groups alone, which left the block's mean 9 to 12 ps above its
published band at SS. The tile buffers now aim at the block's budget less
the tile's, and the head's search counts the block's distance from its band
as it counts a group's from its limit. It also sizes the matched stage, or
bypasses it, where the head alone steps too coarsely.

Second, the gates moved the tree's groups apart. Without them the groups
lay within 12 ps of each other at SS, and with them 29 ps, with the bank
group early, which no head size could centre. Taking the gates off the tree
kept the groups together but left the observation registers in a tree whose
port paths read 6 to 9 ps worse at the same hold margin. A group trim now sizes together the tree
buffers that clock one group alone, the last stage of that group's branch,
toward the block's mean (``flow/vaasa_det/group_trim.tcl``). In the top of
the last row it sized the bank's 16 buffers to BUFx4, and with the head's
trim the bank moved from 15.0 to 3.5 ps before the block's mean at SS.

Third, the observation input paths are padded for hold at FF and pay for it
at SS. Their reference register and their own registers share most of the
tree, but sign-off credits no common path for an input delay that names a
reference pin, so each path carries about 10% of the insertion on both
sides. A ps of hold slack left at FF costs about 2 ps of setup at SS.
Trimmed toward the block's mean, the observation registers lost 5.9 ps of
setup that the port hold trim did not give back, so the group trim leaves
the port groups alone. The routed hold margin is 3.5 ps instead of 5, which
still covers the 3.1 ps by which sign-off's extraction read hold worse than
the flow's.

The last row is commit 5bfbb10. Its trim report
(``build/vaasa_det/clock_trim.rpt``)::

    group trim bank: 16 buffers to BUFx4_ASAP7_75t_L, 0.26 of its limit from the block's mean against 1.00
    trim clock_match_1: BUFx8_ASAP7_75t_L to BUFx4_ASAP7_75t_L, score 0.77
    trim clock_match_0: BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL, score 0.77

What failed or went unchecked
-----------------------------

* The observation ports stay the top's tightest paths. Their margin moved
  by up to 14 ps between the variants above, with the registers' tree.
* The scan pipeline's gates are on the registers' tree, where they pulled
  the groups apart. The group trim and the head bring them back within the
  target, but the spread comes from the tree builder, not from the gates'
  own timing.
* The soft group lies 14.0 ps before the tiles at SS, against a target of
  15 ps.
