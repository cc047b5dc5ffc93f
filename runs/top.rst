Top on release 1.5's tile
=========================

The top was rebuilt on the views of the tile with tree D and the recovery
stage (run J in ``power.rst``), with its RTL, floorplan, pins, outline and
scripts unchanged. Sign-off timed it at setup +3.2 ps and hold +6.2 ps, and
the ECO's top at setup +0.07 ps, against +24.1 and +22.2 ps in release 1.4.
Both worst ends are input port registers, ``obs_data[*]`` into
``u_parser.in_data_q[*]``. Flat timing of both tops was +4.9/+3.2 ps.

Cause
-----

The new tile's insertion delay grew more at SS (195.0 to 213.2 ps) than at
FF (113.9 to 122.3 ps). The top's tree balances its own registers against
the tiles' pins, and the port reference moved with it. The flow's timing of
the routed top puts ``u_parser.in_data_q[63]``'s clock 54.6 ps before the
port reference at SS and 36.4 ps after it at FF, so the input path must be
slow at FF for hold and is short of time at SS. Its six hold buffers cost
21 ps each at SS for 10 ps at FF.

The port hold trim after detailed routing reads timing before the nets it
changes are routed again. In this build it swapped 527 buffers for faster
ones, and the routed layout then read hold at −9.0 ps. The routed repair
restored the margin with 69 whole buffers on 73 ends. That left
``obs_data[63]``'s path, for one, 9.6 ps over the 8 ps margin, paid for in
setup.

Fix
---

After the routed repair in both modes, each buffer on an input port path
now takes the Vt flavour of its own size that gives the most setup while
the path keeps 8 ps of hold in func mode, and any swap that leaves an end
under 8 ps in shift mode is taken back (``flow/vaasa_det/route.tcl``,
commit 130e660). The flavours share one footprint, so no net is routed
again. The route log reads::

    route: on input port paths, 527 hold buffers swapped for faster ones and 0 removed
    route: on input port paths, 184 buffers took a faster flavour, 0 of them taken back for shift mode

=================================================  ===============  ================
figure                                             J                K (130e660)
=================================================  ===============  ================
obs_data[63] to in_data_q[63], flow, setup / hold  +8.3 / +17.6 ps  +32.3 / +11.2 ps
top, sign-off setup / hold                         +3.2 / +6.2 ps   +20.0 / +6.1 ps
ECO, sign-off setup / hold                         +0.07 / +6.2 ps  +16.9 / +6.1 ps
flat timing, top, setup / hold                     +4.9 / +3.2 ps   +4.9 / +2.8 ps
flat timing, ECO, setup / hold                     +4.9 / +3.2 ps   +4.9 / +3.1 ps
SLVT share, ECO                                    not measured     18.51%
=================================================  ===============  ================

K's sign-off figures are from ``--only slack,clocks,electrical`` runs on
the working build (``build/so/K_top``, ``build/so/K_eco``), all three
checks passing at both tops, and from the record runs that renewed both
tops' rows in ``signoff.csv``. J's are from sign-off record runs with the
slack check on J's build, which was not kept. The flat figures are ``make
flat-timing`` and ``make flat-timing-eco``. Flat hold fell by 0.4 ps at the top. Its
worst end is now ``chan_data[36]`` into ``u_hfeed.u_chan.port_data_q[36]``,
at +2.8 ps flat against +7.7 ps in the flow's timing of the top alone,
because flat timing's reference counts the tiles' registers, which come
6.9 ps before the top's at FF.

Not checked
-----------

The pass reads hold on the flow's extraction. Sign-off reads the trimmed
port paths up to 2.2 ps lower, as before. The balance between the tiles'
registers and the top's is still a side effect of the SRAM taps, and the
top's tree does not aim at it.
