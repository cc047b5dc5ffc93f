Wire lever: placement of the busy nets (release 1.5)
====================================================

The plan keeps the nets with the highest toggle rate short by placement and
judges this by sign-off's switching figure (the architecture, section
"Release 1.5: tile power recovery"). We measured first where the switching
power sits, then tried the router's power-aware placement and placement
weights taken from the workload's activity. None of the placement changes
has landed yet: the best one was measured at sign-off, but its committed
form did not finish global placement (see the last section).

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
