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
