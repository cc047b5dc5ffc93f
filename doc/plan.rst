Implementation plan
===================

Vaasa-DET is built as eight copies of one routed tile, ``det_tile``, under
the top ``vaasa_det``, which holds the ports, the feeders, the collector and
the 18 SRAMs. Since release 1.3 the RTL, the testbench and every timing
limit are fixed, and each release changes only the implementation. This page
gives the plan of each such release: what it changes, why, and which run
shows the result. The records of the runs are under ``runs/``.

Release 1.5: tile power recovery
--------------------------------

The tiles carry the block's logic power. Sign-off counted each at 14.75 mW
on the workload in release 1.4, 118 mW for the eight, against 9.5 mW for
the top's own cells. Release 1.5 aims at a tile of at most 13.27 mW, 10%
less, by implementation alone, with the outline, the pins and the limits
unchanged.

We measure first. Release 1.4's tile is broken down by unit (lanes,
register file, accumulators, residual, denoiser, slicer, sequencer,
configuration, clock tree, scan and port buffers, hold and repair buffers)
and by sign-off's own split, and the table is committed before any change.
Each lever is then judged by sign-off's power check on the routed tile, in a
folder of its own, on the same workload, and kept only where timing still
holds at the tile and in flat timing of the top.

=============  =================================================================
lever          plan
=============  =================================================================
clock tree     fewer and smaller leaf buffers, from the measured tree: the gates
               at the centre of their banks, the sinks clustered by gate, the
               buffer list and cluster size chosen from the breakdown, and the
               clock wires on the layers with the least capacitance per um that
               keep the slew; the port registers keep their skew limit
sizing         a recovery stage after routing that sizes cells down where the
               paths keep the pre-route margins (setup 5 ps, hold 10 ps) at SS
               and FF in both modes, and removes a repair buffer only where
               every end it serves keeps them
wire           the busiest nets (lane operands, the H and r inputs, the read
               trees of the register file) kept short by placement, judged by
               the switching figure
=============  =================================================================

The tile's clock insertion moves with its tree, and with it the tile's
Liberty insertion, which the top's tree balances against, and flat timing's
port reference. Every tree candidate is therefore taken through flat timing
of the top at SS and FF in both modes. The τ floor stays an ECO on the new
top, with the same frozen keep list and goals.

Release 1.6: clock latency by budget
------------------------------------

Release 1.5 missed the tile's goal (14.142 mW against 13.27). Five of the
eight trees tried, and the lever that gives slack to power in every repair
(13.868 mW), were dropped only because flat timing failed, and flat timing
failed because the top's tree was balanced anew against each tile view: it
put the top's registers anywhere from 24 ps before to 26 ps after the
tiles'. The block's insertion delay moved with each tree as well (408.5 ps
at SS in release 1.4, 445.7 ps in 1.5), so the chip around the block had no
fixed figure to clock its neighbours by.

Release 1.6 fixes the clock latency of both levels as budgets and builds
both trees to them. The power levers are then judged again on a top whose
balance no longer depends on the tile's tree. rtl/ and tb/, the limits, the
outlines, the pins and the ECO patches stay as they are.

=======================  =======================================================
item                     plan
=======================  =======================================================
flat timing's reference  the port budgets count from the mean arrival at the
                         top's own registers in flat timing too, as in the top's
                         sign-off and the hand-off constraints; the mean over
                         every register is nine tenths tile registers
tile insertion budget    the mean arrival at the tile's registers at SS, TT and
                         FF, measured without a driver on the clock pin as the
                         views are written, published with a tolerance of 5 ps
                         beside the Liberty's clock-tree arcs; it lies one buffer
                         stage above the latest tree to be tried, and no higher,
                         since each ps costs about 0.1 ps of variation on every
                         path between a top and a tile register
root delay stage         every tree meets the budget through cells of its own
                         kinds between the clock pin and its root, the one that
                         drives the wire to the root sized on the routed,
                         extracted tile
top tree                 built once to the tile budget: a trunk from the clock
                         pin along the spine, branches to the tiles' clock pins
                         and to the top's registers of matched buffer kinds and
                         stages, and the SRAMs kept on branches of their own
trim                     a scripted step on the extracted top sizes the last
                         buffer of each branch; the offsets are reported after
                         the tree, after global routing and after extraction
balance target           each group of the top's registers (obs, chan and soft
                         port registers, the H feeder's bank, the feeder
                         registers that face the tiles, and the rest) within
                         10 ps of the tiles' mean arrival at FF, and 15 ps at SS
                         and TT; hold at FF on the top-to-tile paths sets the
                         tighter figure
block insertion budget   the top's mean arrival at SS, TT and FF published with
                         a tolerance T of 5 ps and kept from release to release
                         like the pins; every port delay's max grows by T and its
                         min falls by T, so a block anywhere in the band meets its
                         port budgets
balance check            a script of our own measures both insertions and every
                         group's offset on the routed layouts at each corner and
                         fails outside a budget or the target; it runs in CI
                         beside flat timing and in make signoff
=======================  =======================================================

The variation that the derates put on a path stays whatever the tree: a late
launch and an early capture part by about 10% of the clock path that the two
registers do not share. Only about 10 ps of the top-to-tile offset at either
corner is skew that a tracking tree removes, so the top's hold buffers are
counted before and after but are not expected to fall much.

The power levers are then taken again on the balanced top, each judged by
sign-off's power check on the routed tile and kept only with the tile's
sign-off timing, flat timing of both tops and the balance check met: the
smaller trees that failed only on flat timing (A, B, E and G), each with its
root stage, slack given to power in every repair, activity-weighted
placement with the stall of its global placement diagnosed and fixed, and
the recovery stage with its sizing applied in parts and its buffer removal
kept only where the power saved is worth the setup spent. The goal stays at
13.27 mW in the tile's own configuration. The release is signed off only
when all three levels end SIGNOFF PASS, which a listed goal does not allow.

The tile's control mutants 91, 95 and 96, which the locked testbench does
not catch, each get a unit testbench outside ``tb/``.
