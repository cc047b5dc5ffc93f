Wire lever: placement of the busy nets (release 1.5)
====================================================

The plan keeps the nets with the highest toggle rate short by placement and
judges this by sign-off's switching figure (the architecture, section
"Release 1.5: tile power recovery"). We measured first where the switching
power sits, then tried the router's power-aware placement and placement
weights taken from the workload's activity. The activity weights were
measured at sign-off in release 1.5, but their first form in the flow did
not finish the global placement stage. They are in the flow from release
1.6 on, and the last section gives the cause of that stall and the fix.

Every run below starts from commit eb6427f (release 1.4's tile, rebuilt with
``make final-det_tile``), with the placement scripts edited in the work tree
and not committed. The power figures come from ``make power-det_tile`` in
the folder named. The timing figures are the flow's own
(``route_timing.rpt`` after routed repair), since no sign-off timing check
was run on these layouts.

Where the switching power is
----------------------------

Sign-off's power run leaves the activity that it simulated
(``activity/activity.tcl``, a toggle rate and duty for each pin) and the
parasitics that it extracted (``parasitics/TT.spef``). We read both into
the timer with the run's own layout and took each net's switching power as
half its capacitance times the square of 0.7 V times its toggle rate. The
sum is 5.856 mW against sign-off's 5.838 mW (run ``build/power/base``).
Only 1.494 mW of it is wire capacitance, and 0.442 mW of that is in the
clock tree. The other 4.36 mW is the input capacitance of the pins that the
nets drive, which placement does not change.

Nets are grouped below by the cell that drives them, traced back through
buffers and inverters, so that a repair buffer counts with the signal that
it carries:

=============================================  ======  =========  ========  ========
nets (driver, through buffers)                 nets    switching  of it     routed
                                                       mW         wire mW   um
=============================================  ======  =========  ========  ========
lane multipliers and product registers         10,924  2.067      0.403     28,856
clock tree and clock gates                     683     1.594      0.442     11,937
lane operand registers (h_re, h_im, u, v)      841     0.928      0.312     12,523
accumulators                                   4,570   0.423      0.077     11,730
tile level and ports                           3,219   0.245      0.029     17,628
residual                                       3,517   0.220      0.037     9,391
H input (hb_data, slice_q)                     573     0.164      0.099     4,568
register-file read trees                       3,450   0.115      0.058     21,846
r input (rb_data, resid_word_q)                399     0.036      0.023     3,884
denoiser, sequencer, configuration, others     11,412  0.063      0.015     39,425
sum                                            39,588  5.856      1.494     161,787
=============================================  ======  =========  ========  ========

The nets that the plan names carry 0.49 mW of wire switching in all. The
busiest signal nets are the lane operand bits, which toggle about 0.64
times per nanosecond and fan out to 25 to 36 multiplier cells over 45 to
65 um of wire (8 to 12 fF of wire against 14 to 20 fF of pins). The repair
buffers' 0.78 mW of switching is mostly these same operand fan-outs, split
by repair, and two thirds of it is pin capacitance. The hb_data inputs run
70 to 90 um from their port buffers to slice_q, at about 1.8 uW each. So
placement alone can reach about a quarter of the switching power, and the
nets named by the plan hold a third of that.

Attempts
--------

For a quick comparison between builds we also summed wire and pin switching
on each routed layout, with its own extraction and the base run's toggle
rates (taken from each net's driver through buffers). On the base layout
this gives 1.053 mW of signal wire, 3.205 mW of signal pins and 0.442 mW of
clock wire, the same as the table above. The column "estimate" is that sum
for each layout. Only the runs with a sign-off power figure count as
results.

The workload's port activity comes from ``make
build/det_tile/workload_ports.vcd``, which runs the locked bench's workload
in the simulator with ``sim/tile_port_recorder.sv`` bound to the first tile
and dumps its ports. The router's own simulation of the synthesized tile
from this file gave toggle rates that agree with sign-off's on 33,254
common nets (correlation 0.9999, mean 0.196 against 0.196 per ns).

==================================  =========  =========  ===========  ========  ========  =========
placement                           power mW   switching  estimate     setup ps  hold ps   routed um
                                    sign-off   mW         mW
==================================  =========  =========  ===========  ========  ========  =========
release 1.4 (base)                  14.752     5.838      5.852        +21.9     +8.3      161,558
power test, vectorless, global      no run                5.865        +23.0     +8.1      165,693
power test, workload, global        no run                5.842        +31.8     +8.5      161,694
power test, workload, both stages   14.478     5.662      5.644        +22.6     +8.1      163,050
as above, area per power 1          no run                5.689        +19.8     +9.1      166,543
activity weights, gain 16, max 8    14.242     5.569      5.539        +26.4     +8.0      173,079
activity weights, gain 32, max 12   no run                5.782        +28.7     +9.0      180,965
==================================  =========  =========  ===========  ========  ========  =========

Run folders: ``build/power/base``, ``build/power/vcd_gp_place`` and
``build/power/w16`` for the sign-off figures, and ``build/runs/NAME``
(vectorless, vcd_gp, vcd_gp_place, vcd_app1, w16, w32) for each layout's
reports and estimate. Every layout routed with no router violation and no
wiring fault.

**Power test.** The router can price the power of a test of the ports in
placement and repair, a command of its own that the layout scripts would
reach through a hook (``tools/``). In global placement alone it changed
little. In global placement and in the placement stage's repair it
saved 0.274 mW at sign-off, 0.176 mW of it switching, with fewer repair
buffers driving the operand fan-outs. These three runs used a dump that
started at the steady state (clock edge 13,676), which leaves the
configuration out.
A higher price of power (area per power 1) lined the registers up for the
clock, but lengthened the signal wires.

**Activity weights.** The better lever was to give each net a placement
weight from its own toggle rate on the workload: 1 plus 16 times its
toggles per clock edge, rounded, at most 8 (``dbNet setWeight`` before
``global_placement``). The router's weights are honoured by its placer: a
weight of 8 on every net of lane 0 cut that lane's half-perimeter wire by
17%. With weights from the workload, sign-off read 14.242 mW, 0.510 mW
(3.5%) below release 1.4. Switching fell by 0.269 mW and internal power by
0.247 mW, and most of the internal saving is in the clock tree (2.436 mW
against 2.681 mW), because the gated clock nets are the busiest and drew
their registers together. Repair and hold buffers fell from 0.950 and 0.319
mW to 0.787 and 0.245 mW. The port buffers rose from 0.118 to 0.191 mW,
because the port registers moved in from the pins, and the routed wire grew
by 7%. A gain of 32 stretched the quiet nets further and gave back most of
the saving.

What failed or went unchecked
-----------------------------

- The gain-16 weights were written into ``flow/scripts/global_place.tcl``
  and ``flow/det_tile/settings.tcl``, with the activity from a router hook
  (``pnr_workload_activity`` in ``tools/pnr_hooks.tcl``). After a clean
  build, global placement ran for 15 minutes and then 7 minutes at full
  load without finishing, and both runs were stopped. The activity step and
  the weighting loop alone took under a second. The cause was not found,
  so the change is not on the branch. The one difference that we know of is
  that the tile had been synthesized again, from a clean folder.
- No sign-off timing (slack, clocks, electrical), flat timing of the top or
  IR check was run on any of these layouts.
- The power test with the whole workload from reset, and weights together
  with the power test, were not tried.
- Even the best result leaves the tile at 14.242 mW, so the 13.27 mW goal
  needs the clock-tree and sizing levers too.

Release 1.6: activity weights in the flow
-----------------------------------------

The tile's global placement stage now weights every net by its toggle rate
on the workload (``flow/scripts/global_place.tcl``, settings under
"Activity weights for global placement" in ``flow/det_tile/settings.tcl``).
The stage simulates the synthesized netlist from
``build/det_tile/workload_ports.vcd``, which is now one of its inputs, and
gives each net 1 plus 16 times its driver's toggles per clock cycle,
rounded, at most 8. On the tile, 18,843 of 34,515 nets get a weight above
1. The weights are set back to 1 when global placement has finished. The
stage takes about a minute, of which the simulation takes 29 to 38 s, not
under a second as the release 1.5 notes above assumed.

**Cause of the stall.** We first wrote the weighting as one loop that reads
each net's activity and sets its weight. A clean build from synthesis (its
netlist has the same MD5 as release 1.5's, ``addeacbd``) ran the stage for
12 minutes until we stopped it, and the same loop in a scratch run kept
about two cores busy. Its log ends with the
activity report and holds no line of the placer, so global placement had
not started (the line is kept in ``tools/logs.rst``). The router keeps the
simulated activities only until the netlist changes, and a new net weight
counts as a change. The next activity read then derives them all again:

=============================================  ===========
activity read                                  time
=============================================  ===========
first read after the simulation                0.1 ms
first read after one weight change             196 ms
the reads after that one                       0.1 ms
first read after 1,000 weight changes          176 ms
=============================================  ===========

The values read are the same each time, and a weight change by itself takes
about a microsecond. The one-loop form took 276 ms a net over the first 200
nets, which makes 2.6 hours for the tile's 34,517 nets. The fix reads every
rate first and sets the weights in a second loop, and both loops together
now take under a second.

**The placer with weights.** Global placement itself converges with the
weights, in fewer iterations than without them. Both runs below start from
the same scan database:

============================================  ===================  ===================
global placement                              release 1.5          with weights
============================================  ===================  ===================
iterations to the overflow target             360                  345
final overflow                                0.0997               0.0986
wire length, unweighted HPWL                  123,007 µm           132,014 µm
timing-driven reweighting at iteration        180                  175, 235, 262, 320
routability, top 1% against the target        1.054, 1.019, 1.015  1.292, 1.091, 1.078
wall time                                     10.1 s               21.0 s
============================================  ===================  ===================

The weights pull the busy nets together, so routability's first look finds
the busiest 1% of the die 29% over its target, where it found 5% without
them.
It inflates the cells, the overflow climbs back from 0.19 to 0.32, and the
spreading starts again. Each climb takes the overflow back over the levels
at which timing-driven placement reweights nets, so that happens four times
instead of once. The timing weights come on top of ours. The weighted
wire length in the placer's table is 2.9 times that of the run without
weights at iteration 20, and it jumps by 13% at the first reweighting.
After placement every net still holds a weight from 1 to 8, so the timing
weights are not stored on the nets. After every restart the overflow
falls steadily again, and neither mode stalls.

**Weights after global placement.** In the first committed form (6058634)
the weights stayed on the nets, and the router's repair in the later stages
reads them. The placement stage on the same stitched database ended with
34,017 instances and +39.3 ps with the weights, and with 33,984 and +41.3 ps
with every weight at 1. That build routed with +24.6 ps of setup and
+8.2 ps of hold, and then stopped in the recovery stage after five
identical attempts::

    recover: attempt 5 resized 0, removed 419, rerouted 414 nets, 0 setup and 1 hold ends broken, 0 limit violations
    recover:   u_accumulators.ring_re[353]$_DFF_P_/SI hold 9.62 -> 9.38

The stage excluded no further cell, because no cell that it changed lies
on that scan path. The end moved by 0.24 ps, more than the 0.2 ps that the
stage allows for changes through rerouted wires nearby. We measured that
layout anyway, taking its routed database as the recovered one
(``runs/w16_persist``). Since the weights are meant for global placement,
the stage now sets them back to 1 before it saves the database (86d66b4).
The clean build then passes every stage, and recovery removed 615 buffers
at its second attempt.

**Results.** Release 1.5 is the release run of f1a54b3. The other two
columns are clean builds of this branch, with power from ``make
power-det_tile`` and timing from ``signoff run signoff/det_tile.toml -D
layout=build/det_tile --only slack,clocks,electrical``, both passing:

=====================================  ===============  ===============  ===============
figure                                 release 1.5      weights kept,    weights in
                                                        no recovery      global placement
=====================================  ===============  ===============  ===============
power on the workload                  14.142 mW        14.122 mW        13.917 mW
internal, switching                    8.435, 5.627     8.560, 5.477     8.383, 5.449
clock (sign-off's split)               2.304 mW         2.388 mW         2.255 mW
clock-tree buffers                     407, 2.167 mW    471, 2.259 mW    509, 2.119 mW
repair buffers                         1,160, 0.906 mW  1,463, 0.800 mW  1,219, 0.722 mW
logic rebuilt by repair                2,084, 0.497 mW  1,548, 0.414 mW  1,459, 0.385 mW
hold buffers                           2,010, 0.297 mW  1,970, 0.320 mW  1,872, 0.304 mW
port buffers                           312, 0.117 mW    312, 0.072 mW    312, 0.080 mW
lanes 2 and 3                          2.968 mW         3.156 mW         3.174 mW
placed cells                           35,333           35,270           34,891
sign-off setup (SS), hold (FF)         +12.1, +7.4 ps   +29.0, +7.5 ps   +17.2, +7.0 ps
clock skew, port skew (SS)             19.7, 11.3 ps    18.2, 11.4 ps    27.0, 14.3 ps
mean clock arrival SS / TT / FF,       213.3 / 155.5 /  222.1 / 161.4 /  226.6 / 165.2 /
sign-off                               122.3 ps         126.7 ps         130.0 ps
same, ``make arrival-det_tile``        214.6 / 156.3 /  223.7 / 162.4 /  229.0 / 166.6 /
                                       122.8 ps         127.3 ps         130.9 ps
routed wire                            158,371 µm       176,119 µm       174,999 µm
global route, tightest area            98%              112%             114%
die area over the route capacity       0.0%             0.9%             1.0%
global route overflow left             none             1 track          1 track
SLVT share after placement             12.44%           15.68%           15.60%
=====================================  ===============  ===============  ===============

The flow with the weights reads 0.225 mW below release 1.5. Switching
falls by 0.178 mW, most of it in the repair buffers (0.146 mW) and in the
logic that repair rebuilds (0.047 mW). The clock-tree buffers draw
0.048 mW less although there are 102 more of them. Lanes 2 and 3 give back
0.205 mW, with about 130 more cells each, and the routed wire grows by
10.5%. The global route is tighter but leaves one track of overflow on one
gcell edge, and detailed routing ends with no violation and no wiring
fault. On release 1.4's tree the same weights had saved 0.51 mW, half of it
in the clock tree. On tree D the clock tree gives only a fifth of that.

**The weights' own share.** The simulation alone changes global
placement: with the activities in the timer and every weight left at 1,
the placer needs 355 iterations and ends at 122,146 µm of HPWL, while
setting every weight to 1 without the simulation gives release 1.5's
placement exactly (same DEF). So we also built a control with the
activities and no weights. It stopped in the recovery stage as the
kept-weights layout did, on the scan input of
``u_accumulators.ring_im[214]`` (hold 9.64 to 9.40 ps). The four layouts below are therefore compared
before recovery, each routed database finished as it stands:

=============================================  ==========  ===========
routed tile before recovery, tree D            power       against 1.5
=============================================  ==========  ===========
release 1.5                                    14.190 mW
weights set back after global placement        14.063 mW   −0.127 mW
weights kept through the flow                  14.122 mW   −0.068 mW
activities simulated, no weights               13.961 mW   −0.229 mW
=============================================  ==========  ===========

Release 1.5's routed tile reads exactly what tree D read in release 1.5.
The control without weights is the lowest, and recovery took 0.146 mW off
the weighted tile against 0.048 mW off release 1.5's. Every difference
here lies within the 0.3 mW by which the tile moves between layouts of
similar trees (``power.rst``), so these single runs do not show that the
weights themselves save power on tree D.

Run folders (under ``build/``, the cache of this branch): the layouts
``runs/w16_reset`` and ``runs/w16_persist``, power ``power/wire_reset`` and
``power/wire``, sign-off timing ``so/wire_reset`` and ``so/wire``. The
runs before recovery are ``power/reset_norec``, ``power/r15_norec`` and
``power/act_only``, with their layouts under ``scratch/``. Rerunning
the stage from the committed script gave the same global placement
database and the same final DEF (MD5 ``9ca2b96e``). Equivalence of the
final netlist with the RTL, the floorplan check, the flow gate and the
early sign-off run pass on it.

**What failed or went unchecked.**

- The goal of 13.27 mW is still missed, by 0.647 mW, and the part of the
  saving that is the weights' own is not shown (see above).
- Flat timing fails. The tile's mean clock arrival rose by 13.3 ps at SS
  and 7.7 ps at FF (sign-off). The top, rebuilt on the new views with its
  scripts unchanged (``make gds-vaasa_det``, then ``make flat-timing``
  into ``build/flat_timing``), balanced its tree anew and put its own
  registers 39.2 ps after the tiles' at SS and 18.8 ps at FF (release 1.5:
  3.7 and 6.9 ps).
  Flat hold then misses by 6.2 ps at SS and 7.5 ps at FF, at the top's
  input port registers (``obs_data[27]`` into ``u_parser.in_data_q[27]``
  at FF), and the top's own flow timing falls to +0.2 ps of setup and
  +3.5 ps of hold. This is the offset that dropped trees A, C and G in
  release 1.5 (``power.rst``), so the lever can stay only once the top's
  tree is built to a fixed tile insertion. The ECO top was not rebuilt.
- The recovery stage stops whenever an end under its margin moves by more
  than 0.2 ps through rerouted neighbours alone, as it did on two of the
  three layouts here (weights kept, and the control). Setting the weights back avoided that layout, not
  the cause, which lies in the recovery stage.
- No whole sign-off, IR drop, DRC or LVS was run on the new tile.
