Clock latency by budget (release 1.6)
=====================================

Both levels now build their clock trees to fixed insertion budgets. The
tile reaches 225, 165 and 131 ps at SS, TT and FF (no driver on its clock
pin, tolerance 5 ps) through a root delay stage, and the top hangs the
tiles on a trunk of its own and its registers on a chain matched to that
budget. The top's insertion is published at 452, 346 and 286 ps with a
tolerance of 5 ps, and the top's constraints widen every port budget by
that tolerance. The plan is in the Implementation plan, section "Release
1.6: clock latency by budget". Every figure below is from the build folder
named beside it, on the tile of tree D (release 1.5's tree) with its root
stage, unless a line says otherwise.

Flat timing's port reference
----------------------------

Flat timing read the top's constraints with the tiles flattened, so
``at_mean_arrival`` took its mean over every register, nine tenths of them
in the tiles. ``scripts/flat_timing.tcl`` now reads the constraints once
without a reference pin, finds the top register nearest the mean of the
top's own registers, and reads them again with that register as the
reference, as the top's sign-off and the hand-off constraints do. Its own
mean over all registers must agree with the constraints' helper within
0.5 ps, or the run fails. Release 1.5's routed top and tile at FF in func
(commit bb69a9f, ``/var/cache/flat_ref_r15``):

=============================  ==========  ==================  ===================
reference                      hold (ps)   chan_data[36] hold  setup (ps)
=============================  ==========  ==================  ===================
mean over every register       +2.8        +2.8                +108.4
mean over the top's registers  +8.0        +8.0                +102.7
=============================  ==========  ==================  ===================

The top's reference register at FF is ``u_parser.sigma2_q[0]``, at
276.4 ps, against 270.3 ps for the mean over every register. At SS the new
reference gives +4.9 ps of setup, as before.

Tile insertion budget
---------------------

``make arrival-det_tile`` on release 1.5's tile (tree D, no stage) read a
natural insertion of 200.0, 146.8 and 116.4 ps without a driver, and 214.6,
156.3 and 122.8 ps with the constraints' driver. Of the trees to be tried
again, A has the latest insertion, about 205 ps at SS without a driver
(220.0 ps with the driver in release 1.5). One stage cell of the tree's own
kinds adds 21 to 38 ps at SS, depending on its size and on whether it
drives the wire to the root (the core_clk pin is 27 um from tree D's root
buffer). The budget is therefore 225 ps at SS, and 165 and 131 ps at TT and
FF from the ratios of tree D.

The stage is a BUFx4 placed at the clock pin when the tree is built
(``flow/scripts/cts.tcl``). After routing, ``flow/scripts/clock_stage.tcl``
tries every size and flavour of the tree's kinds on the extracted tile and
keeps the one nearest the budget at the worse of SS and FF; the build fails
outside the tolerance. On tree D (``build/det_tile/clock_stage.rpt``)::

    as routed   BUFx4_ASAP7_75t_L    slow 235.8 ps (budget 225.0)  fast 135.4 ps (budget 131.0)
    chosen      BUFx8_ASAP7_75t_SL   slow 224.7 ps (budget 225.0)  fast 131.6 ps (budget 131.0)
    final       BUFx8_ASAP7_75t_SL   slow 224.5 ps (budget 225.0)  fast 131.4 ps (budget 131.0)

``make arrival-det_tile`` then read 224.5, 165.2 and 131.4 ps without the
driver and 228.7, 168.0 and 133.5 ps with it. The driver now adds 4 ps at
SS instead of 14.6 ps, because it drives the stage's input and not the
wire to the root. The slow view's clock-tree arcs run from 207.0 ps
(``min_clock_tree_path``) to 239.1 ps (``max_clock_tree_path``) at the
smallest input slew.

The top's tree
--------------

The top's tree used to be built by the tree builder from core_clk with the
tiles as macro sinks, balanced against the insertion that each tile view
gave. It is now built in parts (``flow/vaasa_det/cts.tcl``):

* The tiles' and SRAMs' clock pins are taken off the clock.
* A head buffer is placed at the centre between the columns, above the
  SRAMs, and drives every register; the tree builder builds the registers'
  tree from it.
* A trunk of BUFx16f runs from core_clk along the spine to the centre, and
  an H of BUFx16f and BUFx12f reaches a column buffer above each column. A
  buffer beside each tile's clock pin drives that pin, so every tile is
  reached through the same stages.
* The head hangs on the trunk's centre through a chain of BUFx8, the
  tile's own kind. Stages are added or taken off until the registers' mean
  lies within half a stage of the tiles' (clock pins plus the budget) at
  SS, once the SRAMs sit on the tree.
* The SRAMs join the registers' tree as before, about 100 ps ahead of the
  registers that feed them.

On the extracted top, before the hold repair, the clock trim in
``flow/vaasa_det/route.tcl`` sizes each tile's buffer toward the tiles'
mean and then the head buffer, or bypasses one chain stage, so that the
group furthest from the tiles lies nearest, each corner against its own
target. It reports the offsets before and after
(``build/vaasa_det/clock_trim.rpt``); the tree stage and global routing
report theirs in ``cts.rpt`` and ``groute.rpt``.

We went through these builds of the top on the same tile, each read on the
extracted top after the trim. The top's own setup is the flow's at SS; it
failed only on the observation port registers wherever it was negative.

====================================  ==========  ===========  =========  ===========================
build                                 block SS    tile pins    setup      what decided the next build
                                      (ps)        SS (ps)      (ps)
====================================  ==========  ===========  =========  ===========================
trunk buffers every 60 um, chain      496.0       262 to 265   -22.9      chain one stage long, the
length set before the SRAMs joined                                        head at the end of its
                                                                          range; obs ports short
chain set after the SRAMs, trim may   473.9       246 to 248   -11.2      obs ports short
bypass a stage, trunk every 100 um
trim on the worst group, routed hold  468.3       246 to 248   -7.5,      obs ports short
margin 5 ps, port trim removes one                             then
more buffer where slower flavours                              -2.9
make up its hold
clock nets on M6 and M7 at double     452.3       248 to 254   -18.9      the registers' tree turned
width                                                                     wire-bound and left the tiles
                                                                          24 ps late at SS; taken back
trunk every 125 um                    453.8       235 to 237   -0.3
trunk every 250 um                    451.4       232 to 237   +6.1       kept
====================================  ==========  ===========  =========  ===========================

The input ports showed the cost that the plan names: the reference
register's late arrival and a port register's early one part by about 14%
of the block's insertion at SS, and the hold padding that the FF corner
asks for costs about twice its delay in setup at SS. A shorter trunk was
worth about 0.4 ps of obs setup for every ps of insertion. The first trunk
repeated every 49 um took 30 to 33 ps a stage, and every 250 um about
60 ps, so fewer stages won.

Balance and flat timing of the kept build (``build/balance_it7``,
``build/flat_it7``), against release 1.5's top (``build/balance_r15``):

=======  ===============================  ===============================
corner   release 1.5, group offsets (ps)  release 1.6, group offsets (ps)
=======  ===============================  ===============================
SS       -8.5 (chan) to +6.3 (obs)        -10.9 (bank) to +3.7 (chan)
TT       -5.4 (chan) to +7.8 (soft)       -9.9 (bank) to -3.8 (chan)
FF       -2.9 (chan) to +9.7 (soft)       -8.3 (bank) to -3.4 (soft)
=======  ===============================  ===============================

The block's own mean read 451.6, 345.5 and 285.9 ps, which set the
published budget. In every run the check is also given three bad copies of
its figures, a group 30 ps off at FF, the tile 8 ps over its budget at TT
and a missing corner, and must fail on each (``tests/run_balance_check``);
it did in every run above. Flat timing read +6.5 ps of setup at SS and +4.7 ps of
hold at FF (ECO top +5.8 and +4.4 ps). Release 1.5's tree also lay inside
the target, by chance of tree D: the trees before it ran up to 26 ps off.

The hold census (``make hold-census``) counts 1,693 hold buffers on the
new top against 3,063 on release 1.5's: 1,112 in front of register D pins
(2,460), 186 at tile inputs (none), 69 at SRAM inputs (2) and 284 in front
of scan inputs (444). Pins padded against a register start fell from 817
to 96. Most of the fall comes from the top's registers and the tiles now
sharing the trunk to the centre, so that the variation on the paths between
them counts only below it.

Sign-off's timer dropped the wire of the trunk on the first try: the flow
named each buffer's output net after the buffer, and the parasitics file
then named the net's nodes as if they were the buffer's pins
(``STA-1652 ... pin clock_trunk_0:28 not found``). Sign-off saw the tiles
clocked about 100 ps early and failed hold by 13.1 ps at FF on tile outputs
into ``u_rfeed``. The flow's own timer read its own file without that
warning, so flat timing and the balance check did not see it. The nets are
now named ``clknet_...``, and the tile's stage net with them. Sign-off's
slack, clocks, electrical, sdc and parasitics checks then passed on the top
(``/var/cache/so_top16b``) at +4.7 ps of setup and +2.7 ps of hold, and on
the tile at +12.8 ps and +7.8 ps.

The flow at commit b8de1de rebuilt this tile and top in ``build/`` with
the same figures (flat timing +6.5/+4.7 ps and ECO +5.8/+4.4 ps, both balance
checks pass, the flow gate of the top +6.1/+5.1 ps). On that build the
ECO's top passed sign-off's slack, clocks, electrical, sdc and parasitics
checks (``build/so/eco16``) at +5.7 ps of setup and +2.7 ps of hold, with
the widened port budgets, and ``make handoff`` read back 11 of 11 views in
205 s, among them both modes' hand-off constraints (slow setup 6.3 ps,
fast hold 4.9 ps, within 1.0 ps of the source constraints).

The top on another tile
-----------------------

The same top flow on the tile of the recovery stage by part
(``runs/recover.rst``, 14.026 mW), with no other change, gave a different
registers' tree and missed its own setup by 1.8 ps at the observation
inputs (``/var/cache/top_K1``). Its chan and bank groups lay 16 to 17 ps
before the tiles at FF, and the block's mean 461.7 ps at SS. We then tried,
each on that tile (``/var/cache/top_K2`` to ``top_K5``, and the branch
``top-trim-experiments``):

=================================================================  ======================  =============  ======================
change                                                             setup at SS (flow, ps)  block SS (ps)  groups
=================================================================  ======================  =============  ======================
head may take one chain stage more, BUFx2 to BUFx12f               -3.8                    475.6          within target
tree skew bound 20 ps instead of 30                                -18.9                   456.0          within target
buffers that clock only obs or chan sized toward the block's mean  -26.3                   455.9          obs +12 ps at FF
obs and chan gates sized toward the block's mean                   -15.4                   472.2          within target
tile buffers aimed at the block budget less the tile's             -2.6                    469.0          within target
as above with a tolerance of 3 ps                                  -6.3 (flat -0.5)        454.5          block outside its band
=================================================================  ======================  =============  ======================

Each change moved the observation port registers against the block's mean
by several ps, at SS and FF alike, and their setup with it. A register
that is late at FF takes hold padding worth about twice its delay in setup
at SS, while one that is early at SS loses that setup directly, so sizing
the group's own gate or leaf buffers did not help: the gates' cells moved
the group more at SS than at FF. The block's own mean also moved by up to
20 ps between builds, more than the tolerance. Neither trim holds the
observation ports or the block's absolute insertion, so the flow keeps
the build above with release 1.5's recovery stage, and the next release
needs a branch of its own for the input port registers, trimmed on the
extracted top toward the reference register, and a trim that aims the
trunk at the published insertion.

What failed or went unchecked
-----------------------------

* The top's sign-off setup margin is 4.7 ps, at the observation port
  registers; the port paths are the binding ones, pay for every ps of
  insertion, and moved by 5 to 25 ps between builds of the top on other
  tiles. None of the tile's power levers is in the flow for that reason.
* The block's mean arrival is not trimmed toward its published figure; on
  other tiles it landed up to 20 ps off.
* The register branch is matched to the tile in buffer kind, not stage for
  stage: the registers' tree below the head is the tree builder's own, and
  its arms are wire over up to 250 um where the tile's are cells.
  Tracking across corners rests on the trim and is measured by the
  balance check, not built in.
* The group offsets lie between -11 and +4 ps, all on the early side: the
  trim balances the groups against the tiles' clock pins plus the budget,
  while the tiles' registers in flat timing come about 2 ps later than that
  at SS because of the slew at their pins.
* The SRAMs stay on the registers' tree, as in release 1.5, rather than on
  branches of their own.
* The other trees (A, B, E and G) with their stages are in
  ``runs/power.rst``.
