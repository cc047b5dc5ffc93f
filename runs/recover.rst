Power recovery after routing (release 1.5)
==========================================

The routed tile keeps more slack than it needs. Setup repair and
synthesis left cells larger or faster than their paths ask for, and hold
repair padded shift and functional paths at 10 ps before routing, which
routing then moved further. The routed tile of release 1.4 reads 21.9 ps of
setup and 8.3 ps of hold in the flow's mode, with 2,249 hold buffers and
1,426 repair buffers by the breakdown's count. The architecture's sizing
lever (section "Release 1.5: tile power recovery") spends that slack for
power, down to the pre-route margins of setup 5 ps and hold 10 ps at SS
and FF.

Stage
-----

This section and the next describe the stage as it was first run. Its
present form, with sizing in parts and a price on every removed buffer, is
in "Sizing in parts and priced buffer removal" below.

``flow/scripts/recover.tcl`` runs between the route and finish stages
(``make recover-det_tile``, ``build/det_tile/recovered.odb``), and finish
now reads its output. The top keeps its own scripts and is unchanged.

The stage loads both corners and times the routed tile on extracted
wires. The tile's flow SDC leaves scan_en free (``SDC_SCAN_EN_FREE=1``),
so one session times the functional paths and the shift paths, the latter
at the functional period, which is stricter for setup than shift's 10 ns.
Hold uses the same port delays in both modes. Registers, every cell with a
clock pin (tree buffers and clock gates) and the cells on port nets are
set dont_touch, so the tree's loads, the scan chains and the port budgets
stay.

1. Sizing. The router's power recovery (``pnr_recover_power``, see
   ``tools/``) chooses smaller sizes and slower flavours at both corners
   to the margins. Its choice is taken back and applied again without the
   cells that grew (279 of 2,687), which would need new placement.
2. Buffer removal. Hold and repair buffers whose output keeps more hold
   slack than their own delay above the margin are removed in rounds. A
   round is kept only where every pin that the driver then drives keeps
   setup 5 ps and hold 10 ps, or its own slack where that was already
   under the margin, and no slew, load or fanout limit breaks.
3. The nets of cells whose pins moved and of removed buffers lose their
   wires, and an incremental global route and the detailed router wire
   them again. The tile is extracted and every end under a margin is
   compared with the routed tile.
4. Where an end breaks, the changed cells on its worst path and on that
   path's nets are excluded, the attempt is taken back whole and the next
   one starts. The run below took three attempts, 47 s.

The stage exits non-zero if worst setup or hold at either corner is
negative or under its margin, or under the routed figure where that was
already under the margin, and on any router violation, wiring fault or new
limit violation. It was seen to fail on the first attempt's layout, taken
without the exclusions: ``recover: slow setup -7.03 ps against 21.86 ps
routed, 321 slew, load and fanout limit violations against 0 routed``.
``build/det_tile/recover.rpt`` lists every resized cell (from, to), every
removed buffer and the area before and after.

Results
-------

Runs: commit fd475bf, ``make final-det_tile`` (``final.def`` MD5
56cd5411…, the same at 340e42e), power in ``build/power/recover2``, sign-off's slack,
electrical and clocks checks in ``build/signoff-recover``. Release 1.4 is
``power/breakdown-1.4.rst`` (``build/power/base``, DEF MD5 fc01b446…).

=========================================  ===========  ===========
figure                                     release 1.4  recovered
=========================================  ===========  ===========
cells resized                              n/a          2,303
of which flavour only, SLVT to LVT         n/a          1,221
of which flavour only, LVT to SLVT         n/a          51
SLVT share of cells (DEF count)            11.4%        8.5%
buffers removed (hold, repair, scan_en)    n/a          53, 128, 9
cell area                                  5,621 µm²    5,574 µm²
flow setup worst, both corners             +21.9 ps     +5.7 ps
flow hold worst, both corners              +8.3 ps      +8.2 ps
func setup worst (scan_en at 0)            +21.9 ps     +5.1 ps
router violations, wiring faults           0, 0         0, 0
sign-off setup worst (func, SS)            +26.8 ps     +10.7 ps
sign-off hold worst (func and shift, FF)   +8.4 ps      +8.2 ps
sign-off slack, electrical, clocks         pass         pass
power_mw                                   14.752       14.601
internal power                             8.832 mW     8.737 mW
switching power                            5.838 mW     5.792 mW
leakage power                              0.081 mW     0.072 mW
=========================================  ===========  ===========

Sign-off's slack, electrical and clocks checks passed (30 of 30, 13 of 13
and 10 of 10 items). Its worst shift setup is +7.28 ns, and its TT figures
are +205.6 ps of setup and +13.8 ps of hold.

Power by row of the breakdown, mW (rows that moved by 0.001 or more):

===================================  ======  =========  =======
unit                                 1.4     recovered  change
===================================  ======  =========  =======
repair buffers (1,426 to 1,298)      0.950   0.875      −0.075
logic rebuilt by repair              0.597   0.575      −0.022
hold buffers (2,249 to 2,196)        0.319   0.304      −0.015
lane 1                               1.520   1.507      −0.013
lane 0                               1.547   1.536      −0.011
lane 2                               1.480   1.470      −0.010
lane 3                               1.475   1.469      −0.006
slicer                               0.093   0.091      −0.002
accumulators                         2.059   2.058      −0.001
tile level: port registers and glue  0.562   0.561      −0.001
port buffers                         0.118   0.117      −0.001
register file                        0.192   0.198      +0.006
sum                                  14.752  14.601     −0.151
===================================  ======  =========  =======

The stage saves 0.151 mW, 1.0%, about a tenth of the 1.48 mW that
release 1.5 needs. An earlier version, which also rewired the nets of
buffers that it had not removed, read 14.600 mW (``build/power/recover``,
not committed). The registers (5.780 mW) and the clock tree (2.681 mW)
are out of the stage's reach, and most logic cells are already at the
smallest size that the dont_use list allows (FAx1, AO and OA x1), so over
half of the resized cells (1,272 of 2,303) changed flavour only, which
saves leakage (0.009 mW) and a little internal energy. The repair buffers
gave the most, their internal energy and input pins, while their long
wires stay.

What failed or went unchecked
-----------------------------

- Margins after rerouting hold only to within 0.2 ps. New wires change the
  extracted capacitance of the unchanged wires beside them, clock nets
  among them, and ends near a margin moved by up to 0.15 ps with no
  changed cell on their paths (``u_accumulators.ring_im[64]``/SI from
  9.82 to 9.71 ps of hold). The stage
  therefore accepts an end that falls under its margin, or under its routed
  slack where that was under the margin, by less than 0.2 ps, and the
  worst FF hold went from 8.3 to 8.2 ps. A stricter stage would have to
  keep the router's new wires away from the clock nets.
- The router's buffer removal refused most candidates that the slack
  checks had passed (722 buffers over the three attempts, with a warning
  that names port feedthroughs and constraints), so 190 went. The cause
  was not found, and the refused buffers are the largest share left for
  this lever.
- The tile's views, the top and flat timing of both tops were not rebuilt
  on the recovered tile, so the flat hold check that the design review
  asks of every accepted lever is still open. Hold inside the tile reads 4
  to 6 ps worse there, and the tile's worst hold is +8.2 ps at sign-off.

Equivalence of the final netlist with the RTL was checked on the same
build (``make equiv-det_tile``, 16 s), and no difference was found.

Sizing in parts and priced buffer removal
-----------------------------------------

On the kept tree (D) the stage resized nothing. The router's power
recovery resized 2,840 cells of the routed tile, read a worst setup slack
of 4.993 ps against the 5 ps margin at one end
(``g_lane[2].u_lane.re_high_a[19]``/D) and undid its own result, so
neither attempt had any sizes to apply. Only the buffer removal was left,
and it took 312 hold and repair buffers:

.. code-block:: text

   recover: attempt 2 resized 0, removed 312, rerouted 304 nets, 0 setup and 0 hold ends broken, 0 limit violations
   slow setup worst 25.2 ps routed, 4.9 ps recovered

That saved 0.048 mW and took the tile's worst setup in the flow from
+25.2 to +4.9 ps, and at sign-off from +29.4 to +12.1 ps. The margin
check let a buffer go as long as every pin kept 5 ps, so the few removals
on the tile's most critical paths took its worst setup down to the
margin.

Fix
~~~

We changed two things in ``flow/scripts/recover.tcl``, with the settings
under "Power recovery after routing" in ``flow/det_tile/settings.tcl``.

Sizing now runs in parts, before any buffer is removed. The core is cut
into a 6 x 6 grid of squares (about 900 cells each), and the router's
recovery runs on one square at a time while every other cell is held. It
aims 2 ps past the setup margin. Each result is taken back at once and
its smaller cells are applied again without the cells that grew, which
would need new placement. A square stays only if no end under a margin
got worse and no limit broke, still on the routed wires. The kept sizes
are then applied together, the nets of the cells whose pins moved are
rerouted, and the tile is extracted. An end that lands short by 0.2 ps or
more takes back the quarter squares (about 230 cells each) that hold the
resized cells on its worst path. Where there are none on the path, the
quarters that hold the path's cells go, and if those are out already,
the quarters around them. Then the next attempt starts. On this tile the
router itself took back 3 of the 36 squares (worst slacks 6.15 to 6.90 ps
against the aim of 7 ps), the check before routing took back 2, and 13
quarters were left out over four attempts after routing.

Buffer removal then runs on the sized tile, and every buffer carries a
price. Its power is its own internal and leakage power at the slow corner
and 0.135 transitions per cycle. The setup it spends is how far the worst
pin of its two nets falls under the routed tile's worst setup (25.2 ps),
or under that pin's own slack where it was less. A buffer goes only where
its power is at least 0.035 µW for each ps that it spends, on top of the
margin and limit checks that were there before. A buffer whose pins stay
above 25.2 ps spends nothing, so most hold buffers are free.

Both figures come from sign-off's power runs. The activity is the mean
toggle rate on the outputs of the 3,715 hold and repair buffers in the
power run of the routed tile (``build/power/R0``). Its median is 0.015,
so a single buffer's figure can be off by a factor of ten either way, but
over the 312 buffers of release 1.5 the estimate reads 43.6 µW against
43.4 µW of internal and leakage power in sign-off's per-instance table,
and the tile's measured saving was 48 µW. The exchange rate is what
sizing returned on this tile: sizing alone saved 133 µW and took 3,751 ps
from the ends under 25.2 ps, summed over the 476 ends that it pulled
under that figure, which is 0.035 µW per ps. A buffer that returns less
for its slack would leave that slack better to sizing, and to the top's
flat timing.

The stage writes each part's outcome, the figures after sizing, and each
removed buffer with its price to ``recover.rpt``. From the kept run:

.. code-block:: text

   parts 36, 31 kept by sizing, quarters left out after routing: 14 21 22 26 43 44 45 55 56 57 67 68 69
   slow setup worst 6.2 ps, hold worst 21.0 ps after sizing
   fast setup worst 224.0 ps, hold worst 8.2 ps after sizing
   resized 2451
   buffers removed 205, estimated 27.90 uW saved, 5.91 ps setup spent at their pins
   buffers refused at the exchange rate 117

The stage ran in 173 s against 35 s before. Run three times at THREADS=4
on the same routed tile, it wrote the same ``recovered.def`` each time. It stops when a
buffer has no power figure, and it was seen to stop so (``recover: no
power for buffer hold10000``) on a copy whose power report left out one
buffer. It also stops when ends are still broken after six attempts,
which the run without the aim below did.

Results
~~~~~~~

Every variant starts from the routed tile of release 1.5 (``routed.def``
MD5 29dde36c…), and its power is ``make power-det_tile`` on a copy of its
layout (``build/variants/NAME``) in ``build/power/NAME``. K is commit
9a41749 (``make gds-det_tile``, ``final.def`` MD5 987c575e…). S ran the
same script with buffer removal switched off and SB0 with the rate at 0,
and both went through the same sizing as K (the same 13 quarters and
2,494 cells). "Spent" is the setup taken from the ends
under 25.2 ps, summed over the ends, from a timing run of each final DEF
with both corners. Variant J is release 1.5 (``final.def`` MD5 5a9d7a27…,
power from ``power.rst``), S has sizing in parts and no buffer removal,
SB0 removes buffers on the margin checks alone, and K is the stage as
committed. The sign-off figures of R0 and J are those on record for tree D
(``build/so/D_tile``) and release 1.5.

=========================  ========  ========  ==========  ==========  ==========
figure                     R0        J         S           SB0         K
=========================  ========  ========  ==========  ==========  ==========
cells resized              0         0         2,494       2,437       2,451
SLVT share (DEF count)     11.45%    11.49%    8.61%       8.65%       8.65%
parts taken back           n/a       all       5 of 36,    as S        as S
                                               13 of 144
                                               quarters
buffers removed            0         312       0           245         205
power_mw                   14.190    14.142    14.057      14.024      14.026
saved against R0           0         48 µW     133 µW      166 µW      164 µW
flow setup worst           +25.2 ps  +4.9 ps   +6.2 ps     +5.4 ps     +6.2 ps
flow hold worst (FF)       +8.2 ps   +8.2 ps   +8.2 ps     +8.1 ps     +8.1 ps
spent                      0         216 ps    3,751 ps    4,262 ps    3,740 ps
                                     (31)      (476)       (516)       (479)
sign-off setup, hold       +29.4,    +12.1,    n/a         n/a         +9.4,
                           +7.5 ps   +7.4 ps                           +7.4 ps
=========================  ========  ========  ==========  ==========  ==========

The buffers alone, against the variant before them:

================  ===========  ==============  =====================  ======================
variant           removed      saved           worst setup spent      spent (ends)
================  ===========  ==============  =====================  ======================
J, against R0     312          48 µW           20.3 ps                216 ps (31 ends)
SB0, against S    245          33 µW           0.8 ps                 567 ps (295 ends)
K, against S      205          31 µW           0                      49 ps (174 ends)
================  ===========  ==============  =====================  ======================

The 40 buffers that the price kept back from SB0 were worth 2 µW and had
cost 0.8 ps of the tile's worst setup and 518 ps at the ends, about
0.004 µW per ps. The 205 that went returned 0.6 µW per ps at the ends.
In K, 200 of the 205 spent nothing, and five spent 5.9 ps between them.

Power by row of the breakdown, mW (rows that moved by 0.002 or more):

=======================  ======  ======  ======
unit                     R0      S       K
=======================  ======  ======  ======
lanes 0 to 3             6.044   5.995   6.001
register file            0.190   0.188   0.193
residual                 0.696   0.692   0.696
hold buffers             0.325   0.325   0.297
repair buffers           0.960   0.903   0.884
logic rebuilt by repair  0.496   0.481   0.481
sum, power_mw            14.190  14.057  14.026
=======================  ======  ======  ======

Of K's 2,451 resized cells, 1,118 changed flavour only (SLVT to LVT
mostly, as the share shows) and 1,333 took a smaller size. Sizing gave
most in the repair buffers (−0.057 mW, which it took to
smaller sizes) and the lanes (−0.049 mW). K's sign-off run
(``build/so/K``, ``--only slack,clocks,electrical``) passed 30 of 30, 10
of 10 and 13 of 13 items. Its worst setup, +9.4 ps at SS, is on
``u_residual.word_r[10]`` to ``u_residual.onsager_im_high[22]``/D, and its
worst hold, +7.4 ps at FF, on ``u_residual.rw_data[23]`` to
``u_residual.base_re[18]``/SI. Mean clock arrival (213.4/155.6/122.4 ps at
SS/TT/FF), port skew (11.1 ps) and clock slew at TT (38.9 ps) are those
of tree D. Equivalence of K's final netlist with the RTL was checked
(``make equiv-det_tile``), and no difference was found.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- K is 0.116 mW under release 1.5, and the goal of 13.27 mW is still
  missed by 0.76 mW. As the first run found, most logic cells are already
  at the smallest size that the dont_use list allows, so sizing has little
  more to give.
- K spends more of the tile's setup at sign-off than release 1.5 did
  (+9.4 against +12.1 ps), since sizing works up to its aim on every path.
  The tile's views, the top and flat timing were not rebuilt on K, so the
  flat setup and hold checks that the design review asks of every lever
  are open. Release 1.5 read +4.9 and +3.2 ps there with the tile's flow
  setup at +4.9 ps, and K's is +6.2 ps.
- Without the aim, rerouting the resized cells took ends as far as 0.75 ps
  (``g_lane[0].u_lane.re_low_b[18]``/D, above 5 ps before), and an earlier
  form of the stage kept 2,215 resized cells against 2,494 with the aim.
  A run with no aim and the present exclusions left out 44 quarters and
  stopped with an error after six attempts, but its widening step had a
  fault that left out too many. The aim was not varied further, and no
  variant without it had its power measured.
- Some hold ends at scan inputs moved by 0.2 to 0.3 ps with no resized
  cell on their paths (``u_accumulators.ring_im[193]``/SI from 9.38 to
  9.14 ps). Only the quarters around the path settled them, which points
  at new wires near the clock or data nets, as in the first run.
- The buffer price uses one mean activity for every buffer, since the
  stage has no workload activity in a clean build. It charges a buffer for
  its worst pin only, while the rate is taken over every end, so it leans
  towards removal. Only one rate was run.
- Sign-off timing was run on K alone. S and SB0 have flow timing and power
  only.
- The stage by part is not in the release flow. The top rebuilt on K's
  views (``/var/cache/top_K1``) missed its own setup by 1.8 ps and flat
  setup by 3.5 ps at the observation inputs, and its chan and bank groups
  lay 17 ps before the tiles at FF. The flow keeps release 1.5's stage
  until the top holds those ports on any tile (``runs/clock.rst``).
