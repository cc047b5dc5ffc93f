Fixed top pins
==============

Up to release 1.2 the top's west and east pins were placed by the router's
pin placer inside the spine's height, afresh in every run and out of bus
order. Between releases 1.1 and 1.2 the observation and soft-output pins
moved by up to 9.8 µm, and the first hand-off of release 1.2 failed on the
stale pin table of the integration notes. Release 1.3 places every top pin
by name at a place that the floorplan script computes, holds the port
registers at their pins, and checks every routed pin against the table in
the integration notes. The pin plan and its rules are in the floorplan
document, section Ports. The tile is untouched.

The figures below come from the working build of each step, whose layouts
the release run then reproduced (``runs/release-1.3.rst``). "Flow" figures are
the top's own final report with the constraints read after extraction;
"sign-off" figures are from ``signoff run`` on that layout.

Port registers at their pins
----------------------------

Global placement starts with each port's buffer and the register straight
behind it on the free site nearest to its pin and holds them there while it
runs (580 cells). ``scripts/port_distance`` on the routed DEF gives the
distance from each pin to its register:

===========  ========================  =========================
bus          release 1.2 (f0224b0)     release 1.3
===========  ========================  =========================
obs_data     3.7 to 40.4 µm, median    2.8 to 11.1 µm, median
             7.6                       6.5
obs_valid    5.5 µm                    2.3 µm
obs_ready    65.5 µm                   6.5 µm
chan_data    17.7 to 39.9 µm, median   2.9 to 8.4 µm, median
             26.2                      6.0
chan_ready   36.2 µm                   7.3 µm
soft_data    4.0 to 14.5 µm, median    3.4 to 8.0 µm, median
             6.6                       5.6
soft_valid   35.8 µm                   3.0 µm
rst_n        6.3 µm                    6.6 µm
===========  ========================  =========================

chan_valid and soft_ready reach logic before any register (3.7 to 4.2 µm
and 9.3 to 18.0 µm away now). ``make pins-vaasa_det`` fails where a stream
port's register lies over 15 µm from its pin: on release 1.2's routed top
it fails on 70 registers, on release 1.3's it passes all 181.

Pin check
---------

``make pins-vaasa_det`` compares every pin of the routed top with the
per-pin table in the integration notes. On release 1.2's routed DEF it
fails on 191 of the 257 pins (the 66 chan pins kept their places), for
example::

    FAIL  scan_out[0] moved: east 162.060 M4 in the table, east 163.932 M4 in .../final.def

The target then runs ``tests/run_pin_check`` on the routed DEF, which moves
``obs_data[17]`` one M4 track in a copy and requires the check to fail on
that pin alone, and on a copy with one pin removed and one renamed::

    obs_data[17] moved by 48 units from ( 42 128892 ) to ( 42 128940 )
    PASS  pin table check on build/vaasa_det/final.def  fails on obs_data[17] moved, scan_in[35] removed and scan_out[0] renamed

Closing the top
---------------

Fixed pins and port registers alone (e96a9cf) routed clean, and sign-off's
timing checks read +9.2 ps setup and +4.1 ps hold, against +9.9 and +6.1
at release 1.2. The hold end was a scan hop between two residual feeders'
registers, which the routed repair, aiming at 5 ps, had left alone.
With the routed margin at 8 ps, as at the earlier stages, sign-off read
+6.3 ps. Flat timing then failed setup by 6.9 ps on ``obs_data[62]``,
whose port reference arrived at 449.0 ps there and at 432.9 ps in the
top's own report (slow corner, derated).

Flat timing's port reference is the mean arrival over every register, the
tiles' included, and it lay 16 ps after the top's own (4 ps at release 1.2).
The tiles' clock pins came 246.9 ps on average at the slow corner and the
tile's insertion is about 195 ps, so the tiles' registers lay about 10 ps
after the top's registers (431.3 ps), where the tree builder had aimed at
none. The SRAM clock buffers had taken taps on the leaf nets of tiles 0, 1
and 2. With SRAM buffers kept off every net that clocks a tile (dfe2b4c), they
load register nets instead, the top's registers came 7.4 ps later on
average (438.7 ps), the tiles' pins 1.2 ps earlier, and the two references
lay 5.6 ps apart. Flat setup rose to +2.8 ps. This is a measured side
effect of where the SRAM buffers hang, not a balance that the flow aims at.

The observation paths then limited the top at +8.4 ps (flow) with 17 to
24 ps of hold slack at the fast corner, over twice the 8 ps margin. The
repairs before routing had read the registers' clock later than the
extracted layout does:

=================================  ==================  ==================
obs_data[0] at FF                  global route        extracted
=================================  ==================  ==================
port reference (mean arrival)      267.0 ps            235.0 ps
register clock                     315.6 ps            266.8 ps
hold slack                         +0.6 ps             +17.3 ps
=================================  ==================  ==================

The route stage now trims the input port paths after detailed routing
(c7e6ad9): each hold buffer between a port's buffer and its register is
swapped for the fastest buffer of no greater width, or removed, while the
path keeps 8 ps of hold, and the changed nets are routed again. That
swapped 530 buffers and removed 5, and the routed hold repair then added
7 hold buffers in func and 15 in shift.

==================================  ========  ===============  =========
step                                top flow  top sign-off     flat flow
==================================  ========  ===============  =========
fixed pins, routed hold margin 5    +9.2      +9.2 / +4.1      n/a
routed hold margin 8                +9.2      +9.2 / +6.3      −6.9
SRAM buffers off the tiles' nets    +8.4      n/a              +2.8
port hold trim                      +22.2     +24.1 / +5.8     +17.6
==================================  ========  ===============  =========

Setup in ps at SS, hold at FF. Three other tries were not kept:

- hold margin 4 ps instead of 8 before routing: flow setup +5.9 ps, flat
  +4.7 ps, and 22 ends below the margin after routing;
- the routed repair with a 25 ps setup margin in func: it upsized 13 cells
  and left the hold buffers alone, flow +8.8 ps, flat +4.2 ps;
- the trim with the SRAM buffers back on the tiles' nets: flow +22.4 ps
  but flat +6.3 ps, and 129 hold buffers at SRAM inputs instead of 55.

Before and after
----------------

Release 1.2 figures are from its release run (f0224b0), release 1.3 figures
from a whole sign-off of the top on the working build at cc77895's flow,
whose layout the release run reproduced.

==========================================  ==================  ==================
figure                                      release 1.2         release 1.3
==========================================  ==================  ==================
top setup / hold at sign-off                +9.9 / +6.1 ps      +24.1 / +5.8 ps
flat timing setup / hold                    +7.8 / +7.3 ps      +17.6 / +8.0 ps
mean clock arrival SS / TT / FF             419.7 / 317.1 /     408.5 / 307.9 /
                                            259.4 ps            251.8 ps
port skew, func, SS / TT / FF               19.2 / 10.8 /       22.2 / 15.2 /
                                            11.0 ps             12.0 ps
clock slew at TT (limit 60 ps)              24.5 ps             30.5 ps
hold buffers at the top                     1,829               1,809
of which on input-port paths (D pins)       917                 723
of which before output ports                0                   224
of which at SRAM inputs                     0                   55
placed cells                                18,801              18,991
wire                                        335,992 µm          344,017 µm
power, block                                280.68 mW           280.72 mW
static IR drop, worst rail                  1.36%               1.36%
==========================================  ==================  ==================

The worst observation path at sign-off, SS, func:

==========================================  ==================  ==================
part                                        obs_data[51],       obs_data[63],
                                            release 1.2         release 1.3
==========================================  ==================  ==================
port reference (mean-arrival register)      450.0 ps            436.4 ps
input delay                                 461.0 ps            461.0 ps
pin                                         1.6 ps              2.3 ps
port buffer (BUFx3, SLVT)                   17.3 ps             17.3 ps
hold buffers                                112.6 ps (6)        108.9 ps (5)
wire into the register                      0.1 ps              0.1 ps
register clock                              380.3 ps            376.0 ps
uncertainty and setup time                  36.9 ps             34.9 ps
slack                                       +9.9 ps             +24.1 ps
==========================================  ==================  ==================

The reference and the register's clock are sign-off's arrivals at the two
registers, and the pin and wire entries include the wires to the port
buffer and into the register. The path gained most from the earlier port
reference: sign-off's mean arrival fell 11.2 ps at SS with the new tree.

Where a figure got worse, the cause:

- Top hold, +6.1 to +5.8 ps: the worst end is now a trimmed port path
  (``scan_in[14]`` to ``u_scan_in_pipe.near_source_q[14]``), which the trim
  left at the flow's 8 ps and sign-off reads 2.2 ps lower.
- Port skew, 19.2 to 22.2 ps at SS: the scan pipeline registers behind
  ``scan_out`` now sit at their pins at the ends of the spine, where the
  tree reaches them early; ``u_scan_out_pipe.near_sink_q[14]`` is clocked
  22.2 ps before the mean.
- Clock slew, 24.5 to 30.5 ps: the worst pin is a chan port register,
  ``u_hfeed.u_chan.port_data_q[5]``. The 64 chan registers now sit in a
  cluster under their pins at the top of the channel. Which clock net there
  sets the slew was not traced.
- Hold buffers before output ports, 0 to 224: the registers that drive
  outputs now sit at their pins, so the wire that used to keep the outputs'
  hold against a 0 ps minimum output delay is gone.
- Hold buffers at SRAM inputs, 0 to 55: with the tiles' nets excluded, six
  SRAMs land 23 to 57 ps off their 100 ps clock lead.
- Wire, +2.4%: not traced net by net.

Not checked
-----------

- The top chains 32 to 35 begin and end up to 129 µm from their pins,
  because their flops are cut into bands across the spine's height while
  their pins follow the tile chains at the south end. Shift at 10 ns covers
  that wire, and the scan shift run passed, but the pins are not where the
  top chains' flops are.
- The SRAM buffers off the tiles' nets improved flat timing through the
  top registers' arrival, a side effect; the flow does not measure or aim
  at the balance between the tiles' registers and the top's.
- The trim swaps and removes hold buffers by the flow's extracted timing;
  sign-off read the trimmed ends up to 2.2 ps lower.
