Tile power recovery (release 1.5)
=================================

The tile's power on the workload is sign-off's ``power_mw`` for det_tile:
the locked bench's workload run on the routed netlist with extracted
parasitics, at the typical corner, at the signed-off period. Release 1.4
reads 14.752 mW; release 1.5 aims for at most 13.27 mW, 10% less, by
implementation alone (the architecture, section "Release 1.5: tile power
recovery").

Every figure on this page comes from ``make power-det_tile``, which runs
``signoff run signoff/det_tile.toml --only power`` on the routed tile in a
folder of its own and sums the per-instance table by unit with
``scripts/power_breakdown``. The workload is the same in every run.

Breakdown of release 1.4
------------------------

Run: the tile rebuilt from commit 7eba182 (release 1.4's tile; its DEF MD5
fc01b446… equals the release run's), power check in
``build/power/base``, 600 s. The table is ``power/breakdown-1.4.rst``,
written by the script; its figures in mW:

===================================  ======  ======  =========  =========
unit                                 cells   total   share      registers
===================================  ======  ======  =========  =========
lane 0 / 1 / 2 / 3                   9,226   6.022   40.8%      3.077
accumulators                         4,093   2.059   14.0%      1.460
clock-tree buffers                   518     2.681   18.2%      0
repair buffers                       1,426   0.950   6.4%       0
residual                             2,851   0.690   4.7%       0.391
logic rebuilt by repair              2,492   0.597   4.0%       0
tile level: port registers and glue  546     0.562   3.8%       0.503
hold buffers                         2,249   0.319   2.2%       0
sequencer                            368     0.261   1.8%       0.242
register file                        4,122   0.192   1.3%       0.013
clock gates                          164     0.147   1.0%       0
port buffers                         312     0.118   0.8%       0
slicer                               4,315   0.093   0.6%       0.053
denoiser                             1,839   0.054   0.4%       0.045
configuration                        1,486   0.005   0.0%       0.004
scan-enable tree                     249     0.001   0.0%       0
===================================  ======  ======  =========  =========

Sign-off's own split: internal 8.832, switching 5.838, leakage 0.081,
clock 2.828, sequential 5.788, combinational 6.136 mW.

The three largest parts, and the lever that reaches each:

1. **The clock-tree buffers, 2.681 mW in 518 cells** (204 BUFx12f, 243
   BUFx6f, 70 BUFx8, 1 BUFx4). 75 of them form the ungated tree to the 246
   ungated registers and the 164 clock gates (1.084 mW); 351 are leaf
   buffers behind the gates that open in most cycles (lanes, residual,
   denoiser, accumulators: 1.595 mW); the 92 under the register-file entry
   gates draw 0.002 mW, since those gates seldom open. Lever: the clock
   tree (fewer and smaller leaf buffers, clock wires on low-capacitance
   layers).
2. **The accumulators, 2.059 mW**, of which 1.460 mW is in their 1,024
   registers behind the ring gate, which opens in most cycles. The
   registers' clock pins and their data are fixed by the RTL. Lever: the
   clock tree reaches the ring gate's 47 leaf buffers (0.326 mW); sizing
   reaches the adders' cells.
3. **The lanes, 1.475 to 1.547 mW each**, half in their registers and half
   in the multipliers and their operand wires (0.52 to 0.58 mW of switching
   each). Levers: sizing after routing for the logic, and placement of the
   operand nets for their wires.

Next come the repair buffers (0.950 mW, of which 0.782 mW is switching of
the long wires that they drive) and the logic rebuilt by repair (0.597 mW),
which the sizing lever reaches; leakage (0.081 mW at the typical corner) is
too small for a threshold swap to matter.

Clock tree
----------

Cause. The tree builder took the root cell, BUFx12f, for the root of the
whole tree and for the first buffer behind each of the 164 clock gates,
and BUFx6f and BUFx12f for most leaves. The f-sized buffers have twice the
input capacitance of the plain ones (2.44 fF for BUFx12f against 1.26 fF
for BUFx10 and 0.55 fF for BUFx4, typical Liberty) and about twice their
internal energy, and every one of them switches on each edge that its gate
passes. The clock gates already sat within 1.4 µm of their registers' mean
place (mean over the 164 gates, release 1.4 tile).

Fix. The kept tree (candidate D) has BUFx10 at the roots and BUFx4, BUFx5
and BUFx8 for the rest, with the same skew bound (25 ps) and slew aim
(55 ps at SS). It needs 407 buffers against 518, and its buffers draw
2.167 mW against 2.681.

Candidates. Each was built from the same placement, routed, and taken
through the top: the tile's views, the top rebuilt on them, and flat timing
of the top with the eight routed tiles in func and shift at SS and FF
(setup at SS and hold at FF are shown; shift met in every run). The mean
arrival is ``make arrival-det_tile``, midway between late and early
arrivals at the tile's registers; the offset is the mean late arrival at
the tiles' registers less that at the top's own, in flat timing. Power is
``make power-det_tile`` on a copy of each layout (``build/power/NAME``).

=========  ========  ===============  ========  ====  =====  ======  ======  =================  ==============  ===========  =======
candidate  root      other cells      buffers   skew  clock  tile    route   arrival SS/TT/FF   flat setup,     offset       result
                                                (ps)  (mW)   (mW)    (ps)    (ps)               hold (ps)       SS/FF (ps)
=========  ========  ===============  ========  ====  =====  ======  ======  =================  ==============  ===========  =======
1.4        BUFx12f   x4, x6f, x8,     518       13.7  2.681  14.752  +21.9,  196.8/144.1/114.6  +17.6, +8.0     +4.1, +0.7   start
                     x12f                                            +8.3
A          BUFx12f   x4, x5, x8       405       17.0  2.161  14.245  +22.4,  220.0/160.6/126.7  +21.3, −3.3     −20.8,       dropped
                                                                     +8.3                                       −14.7
B          BUFx8     x4, x5, x8       394       32.0  1.964  13.765  +25.9,  201.0/145.1/113.5  −5.7, +6.2      −8.0, −9.1   dropped
                                                                     +7.6
C          BUFx8     as B, gates      502       19.7  2.271  13.913  +1.8,   225.9/164.2/128.7  +1.8, −2.2      −16.1,       dropped
                     centred                                         +8.6                                       −11.4
D          BUFx10    x4, x5, x8       407       17.3  2.167  14.190  +25.2,  214.6/156.2/122.8  +13.3, +7.3     +5.4, +3.4   kept
                                                                     +8.2
E          BUFx10    as D, slew aim   342       19.5  1.968  14.164  +21.0,  216.6/157.1/123.1  −10.9, +1.4     +24.3,       dropped
                     75 ps                                           +8.7                                       +10.8
F          BUFx8     x4, x5, x8, x10  434       10.7  2.419  14.353  +24.2,  220.8/160.7/126.4  +0.5, +5.8      +0.6, −5.0   dropped
                                                                     +8.9
G          BUFx10    x4, x8           406       16.2  2.257  14.067  +24.2,  205.1/147.9/115.7  +24.2, −3.0     −16.8,       dropped
                                                                     +9.2                                       −14.1
H          BUFx10    as D, clock      426       21.5  2.213  14.392  +25.8,  222.8/163.0/129.1  +11.5, +4.3     −8.2, −3.0   dropped
                     nets on M3–M4                                   +9.1
=========  ========  ===============  ========  ====  =====  ======  ======  =================  ==============  ===========  =======

Skew is the tree builder's estimate after the tree; route is the flow's
worst setup and hold after routing. What decided each drop:

- A, C and G: the top's tree, balanced on the new tile views, put the
  top's registers 11 to 21 ps after the tiles', and flat hold at FF failed.
- B: the tile kept 32 ps of skew, and the top's input registers missed
  setup in flat timing.
- E: the slower leaves cut 65 buffers, but flat setup failed by 10.9 ps.
- F: the top's own timing missed setup by 2.5 ps.
- H: extracted capacitance per µm on this layout, fitted over 7,141 routed
  nets, is 0.132 fF on M3, 0.155 on M4, 0.149 on M5 and 0.203 on M2, so
  clock wires were kept to M3 and M4. The tile's clock slew rose to
  68.4 ps at SS (M3's resistance), its power rose, and the top's own
  timing missed setup by 11.4 ps. Clock wire is about a third of the clock
  nets' capacitance here (1.6 pF of wire against about 3 pF of register
  clock pins), so the layers could save at most about 0.05 mW.

Two further settings were tried on the tree builder alone, without routing:
clusters of at most 32 registers and 40 µm gave 511 buffers, and a skew
bound of 15 or 20 ps with a BUFx8 root gave 496; neither was taken further.
The tile totals move by up to 0.3 mW between candidates with similar trees,
because timing repair after the tree rebuilds different logic (the "logic
rebuilt by repair" row reads 0.07 to 0.66 mW), so the clock row, not the
total, compares the trees.

The kept tree D, signed off alone (``signoff run signoff/det_tile.toml
--only slack,clocks,electrical``, ``build/so/D_tile``): setup +29.4 ps,
hold +7.5 ps, mean arrival 213.2/155.5/122.3 ps at SS/TT/FF (release 1.4:
195.0/143.0/113.9), skew 20.0 ps, port skew 11.2 ps, clock slew at TT
38.8 ps. The top rebuilt on it (``build/so/D_top``, ``--only clocks``):
port skew 30.1 ps at SS against 22.0 ps in release 1.4 (limit 35.45 ps),
mean arrival 432.0/323.3/262.8 ps.

Recovery after routing
----------------------

The stage and its first run on release 1.4's tree are in ``recover.rst``
(14.752 to 14.601 mW, 2,303 cells resized, 190 buffers removed). On the
kept tree D it removed 312 hold and repair buffers in two attempts, and the
router's sizing pass was taken back whole both times: it reached 2,808
smaller cells but left one end 5 fs under the setup margin, and its own
check then undoes everything (the same with the aim 0.5 ps and 2 ps past
the margin). The tile went from 14.190 to 14.142 mW (run J), setup at SS
from +25.2 to +4.9 ps in the flow, and flat timing of the top from
+13.3/+7.3 ps to +4.9/+3.2 ps. The stage is kept, since its saving comes
with timing met at both levels, but it spends most of the tile's setup
margin for 0.05 mW.

Placement of the busy nets
--------------------------

``wire.rst`` holds the measurement: of 5.84 mW of switching, 1.49 mW is
wire capacitance, and the nets that the plan names carry 0.49 mW of it.
Weighting each net by its toggle rate on the workload brought release
1.4's tile to 14.242 mW (0.51 mW less, 0.25 mW of it in the clock tree,
whose busy branches drew their registers together). The weights were not
carried into the flow: global placement with them stopped making progress
in a clean build, three times, after 7 to 15 minutes, and the cause was
not found. The lever is therefore not in release 1.5, and it has no flat
timing or sign-off timing on record. In release 1.6 the weights are in the
flow. The stall lay in the loop that set them, not in the placer. The
tile reads 13.917 mW with its sign-off timing met, but the top rebuilt on
it balances its tree 39 ps later than the tiles at SS and flat hold fails
by 7.5 ps. A control with the workload's activities and no weights read
less before recovery than the weighted tile, so the weights' own saving
on tree D is not shown (``wire.rst``, last section).

Slack given to power in every repair
------------------------------------

The router can spend slack above its targets on area and power in every
placement and repair step (run I, tree D). It read 13.868 mW, 0.32 mW under
D, with the tile's timing met (+5.4 ps setup in the flow), but the top's
tree then clocked the top's registers 26 ps after the tiles' and flat
timing missed hold at FF by 5.1 ps. Dropped.

Result
------

Release 1.5's tile is tree D with the recovery stage (run J, ``make
power-det_tile``, ``build/power/J_recover``). Its breakdown is
``power/breakdown-1.5.rst``:

===================================  =======  =======  ========
unit                                 1.4      1.5      change
===================================  =======  =======  ========
lanes 0 to 3                         6.022    6.061    +0.039
accumulators                         2.059    2.074    +0.015
clock-tree buffers                   2.681    2.167    −0.514
repair buffers                       0.950    0.906    −0.045
residual                             0.690    0.702    +0.012
logic rebuilt by repair              0.597    0.497    −0.100
tile level: port registers and glue  0.562    0.568    +0.006
hold buffers                         0.319    0.297    −0.022
sequencer                            0.261    0.261    0
register file                        0.192    0.200    +0.008
clock gates                          0.147    0.137    −0.010
other rows                           0.271    0.272    +0.001
sum, sign-off's power_mw             14.752   14.142   −0.610
===================================  =======  =======  ========

Sign-off's split moved from internal 8.832, switching 5.838, clock 2.828
mW to 8.435, 5.627 and 2.304 mW; the registers stay at 5.8 mW.

The goal of 13.27 mW is missed by 0.87 mW and listed in
``signoff/pending``. Three levers were tried, each measured on its own:
the clock tree (0.56 mW kept of up to 0.99 mW seen), recovery after
routing (0.05 mW on the kept tree) and activity-weighted placement
(0.51 mW on release 1.4's tree, not carried into the flow). What limits
the figure:

- 5.8 mW, 41% of the tile, is in its 6,163 registers: their clock pins
  and data, which the RTL and its clock gating fix.
- Smaller trees than D saved up to 0.2 mW more, but each moved the top's
  clock balance against the tiles by 8 to 26 ps, and flat timing failed.
  The top's tree is built anew on every change to the tile's views, and
  where it puts its own registers against the tiles' varied by ±25 ps
  between candidates with similar trees.
- The recovery stage finds little slack above its margins on tree D.

The top built on this tile first kept only +0.07 ps of setup at the ECO's
input ports; ``top.rst`` gives the cause and the fix in the top's route
stage, which brought it to +16.9 ps.

What was not checked: the placement weights and slack-for-power runs have
no sign-off timing; candidates A to H had power, route timing and flat
timing only, and D and J alone had sign-off's slack and clocks checks.
