Tile port budgets
=================

Every input of ``det_tile`` goes straight into a register at its pin, and
every output comes straight from a register, so a transfer between the top
and a tile is one register-to-register path that the two levels share. The
tile's constraints give the top's part of each path as a port delay, and the
tile closes on what is left. This page derives those delays from the
floorplan in the Vaasa-DET specification, where the tiles sit in two rows on
either side of the spine and face it with their pin edge.

Delays count from the mean clock arrival at the tile's registers, so the
top must deliver the clock to every tile with the latency it gives its own
spine registers. The same figures hold in both modes, since they are wire
and register delays, not shares of the period.

Path pieces
-----------

We measured the pieces in OpenROAD at the slow corner (LVT, 0.63 V, 100 C)
on a chain of placed cells with the kit's wire values.

===========================================  ========  ==========================================
piece                                        figure    note
===========================================  ========  ==========================================
clock to output of a spine register          65 ps     DFFHQNx2 driving a BUFx12f
repeated wire on M6 or M7                    0.44      ps per um, BUFx12f every 100 um;
                                                       BUFx4 every 50 um gives 1.0
setup of the capturing register              15 ps     DFFHQNx2
first repeater after a tile output           5 fF      BUFx12f (2.3 fF) and 15 um of M6
===========================================  ========  ==========================================

Reaches
-------

The H feeder's register bank sits at the spine centre, and the farthest
tile lane pin is about 280 um from it, at the outer columns. The pass
control, configuration writes, result reads and the reset come from the
same place, and the result words and done pulses go back to it, so all of
them take the 280 um reach. The residual word is launched by the bank beside
the tile's own residual macro, which stands under the column's centre, and
the r write-back goes back to it. Half the spine height and the offset to
the tile's central pins come to under 100 um, which we take as that reach.

Budgets
-------

The derate is 5% of the register and wire pieces. The fan-out allowance covers the branches of the broadcast to eight tiles
and detours around the spine macros, at a fifth of the wire.

=====================  =====  ======  ======  ======  =========  ======  =====================
ports                  dir    reach   clock   wire    derate +   budget  left to the tile
                              (um)    to Q    (ps)    fan-out    (ps)    (709 − 21 − budget)
=====================  =====  ======  ======  ======  =========  ======  =====================
hb_*, cfg_*, xo_rd_*,  in     280     65      123     9 + 25     230     458 ps
rst_n
rb_*                   in     100     65      44      5 + 9      130     558 ps
xo_done, xo_rd_data    out    280     15 (a)  123     7 + 25     170     518 ps
rw_*                   out    100     15 (a)  44      3 + 9      80      608 ps
=====================  =====  ======  ======  ======  =========  ======  =====================

(a) For outputs the register piece is the setup of the capturing register.

The budgets round the sums up to the next 10 ps. The tile needs far less
than it keeps, since each path inside it is one buffer and a short wire, so
the spare time belongs to the top, which can spend it on wire or on a
weaker repeater plan.

Hold
----

Inputs have a least delay of 15 ps, the clock to output of a spine register
at the fast corner with no wire, rounded down. Outputs have a least delay
of 0: the capturing register's hold at the fast corner, about 10 ps, is
covered by the first repeater and its wire. Both are pessimistic for the
tile, which then pads its own short paths.

Drivers and loads
-----------------

Inputs are driven by a BUFx4, weaker than the top's BUFx12f repeaters, so
the tile's input slews are pessimistic. Outputs carry 5 fF, the first
repeater and its wire. The abstract views are written without the driver,
because the timing model would otherwise count its delay into every arc.

Scan
----

In func the scan ports carry nothing and take the broadcast budget. In
shift each of the 32 tile chains passes two register stages of the top at
each end, so the tile's scan pins face a register of the top. We keep the
budget of 2,300 ps in and out against the 10 ns period that a port 2 ns
outside the block and 500 um of wire away would need. It is larger than the
register path needs, so it only makes the tile's scan timing conservative. scan_en is held low by case analysis in
func. In shift it is free, so shift and capture are both timed at 10 ns.
The layout flow leaves it free in the functional period too, so that the
shift paths get their hold repair.
