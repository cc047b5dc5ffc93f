vaasa_det: scan, clock tree and routing
=======================================

These runs took the top level from placement to a routed, filled layout and
its GDS. They ran on commits 44a5e08 to 9f58e34, each with the top's new
flow (``flow/vaasa_det/``, ``scripts/check_floorplan_top.tcl``,
``scripts/flat_timing.tcl``) in the working tree, and the whole sign-off ran
on 9f58e34. From the clock tree on, the tile is its routed views (LEF,
Liberty at SS, FF and TT), and slacks are in ps. Each flow run takes about
three minutes from the floorplan to the GDS.

Scan
----

The swap made 3,595 of the 3,725 flops scan flops and kept 130 plain: the
128 flops of the two scan pipelines and both reset synchronizer stages. The
stitch put them in chains 32 to 35 of 898, 899, 899 and 899 flops, and the
floorplan check traced every chain from ``scan_in`` to ``scan_out`` on the
routed DEF::

    chains: 3595 scan flops, lengths 898 899 899 899
    check_floorplan_top: build/vaasa_det/final.def passes

The first placement with scan left scan_en free at the functional period,
as the tile's flow does. That read -281.9 ps at the tiles' scan_en pins,
which the tile's model gives 277 ps of setup, and repair strung eight
buffers towards them. scan_en is now held low for setup, as in functional
operation, and placement came back to +69.7 ps (+73.8 ps on the placed tile
views). Placement repair built the scan_en tree with at most 62 loads a net.

Clock tree and hold
-------------------

On the placed tile views the tile's clock pin was a 464 fF load with no
insertion delay, so the tree drove it with 428 ps of slew. Those views were
replaced by the routed ones (7.4 fF, 187 to 216 ps of insertion) before the
runs below.

Hanging each SRAM clock pin straight on its nearest leaf net clocked it up
to 100 ps after the registers that feed it. With the 50 ps of hold at every
SRAM input that took 5,053 hold buffers, reached repair's buffer limit and
left -87.8 ps at ``u_resid_6.u_mem/raddr_in[2]``. Each SRAM now has its own
BUFx4 fed from the net before the nearest leaf buffer, and hold closed with
the limit raised to 40% of the cells.

On layout D sign-off read a mean clock latency of 380 ps at SS, 37.8 ps of
skew and 28 ps of clock slew at TT (limit 60). The 267 port registers lie
within 17.8 ps of the mean at SS, 12.9 ps at TT and 10.3 ps at FF, against
the limit of 35.45 ps (5% of the period)::

    port_skew/func/SS/core_clk pass 0.017786 ns (at most 0.03545), u_scan_in_pipe.near_source_q[11]$_DFF_P_/CLK at 0.3974, mean 0.3796; 0 of 267 port registers over

The first shift-mode hold pass ran with the usual 5 ps margin. At the shift
period every path has setup slack to spare, so it padded functional paths
too, and the soft_ready path into ``u_collect.fifo_count_q[2]`` went to
-66.4 ps. That pass now mends only the ends that miss hold, with no margin.

Routing
-------

The first detailed route stopped at 1,469 violations, nearly all on M4 and
M5 at the pin edges of the eight two-port SRAMs. The router gave up after 7
rounds, and its report counted by type and layer::

    Metal Spacing  M4 712   Short  M4 310   eolKeepOut  M4 209  M5 112

The router climbed from every pin to the one M5 track over the pin column,
and neighbouring pins shorted there. An M5 blockage 0.8 um deep over each
pin edge sends the pins out on M4, and the next route closed with no
violation and no wiring fault. Global routing ended with no overflow on
every run (one gcell edge over the 30% reserve, with free tracks).

Port buffers
------------

The sign-off timing group on layout C passed
slack, clocks and port skew at every mode and corner (setup +16.3 ps, hold
+8.0 ps), and failed one electrical item::

    FAIL  electrical   12 of 13 items passed, 176 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_en, soft_ready

The port buffering leaves out inputs under case analysis, so scan_en had
none, and setup repair had taken soft_ready's buffer away. scan_en now gets
its buffer by insert_buffer, and every port buffer is kept out of repair.
The group then passed whole, with less margin::

    PASS  electrical   13 of 13 items passed, 135 s
    PASS  slack        36 of 36 items passed, 136 s
    figures: period_ns=0.709 setup_slack_ns=0.001651 hold_slack_ns=0.006029 timed_endpoints=25728

Results
-------

Slacks in ps from the flow's own reports, func mode, for the four runs that
routed. Run A is the first that routed clean, B added the shift-mode hold
pass with the usual margin, C limited that pass to the ends that miss, and
D kept the port buffers out of repair and went to sign-off. Sign-off's
figures are the worst over its corners.

=======================  =========  =========  =========  =========
run and step             SS setup   SS hold    FF setup   FF hold
=======================  =========  =========  =========  =========
A: after the tree        -165.9     -123.0     +110.7     -95.8
A: after repair          +0.2       +19.5      +97.0      +5.4
A: routed                +11.7      +11.9      +109.0     +5.5
B: after repair          -34.2      +20.8      +100.3     +5.4
B: routed                -66.4      +21.6      +95.7      +7.2
C: after repair          +5.5       +14.2      +103.5     +5.4
C: routed                +11.2      +23.0      +105.3     +7.0
C: sign-off timing       +16.3      +8.0       n/a        n/a
D: placement             +80.4      n/a        n/a        n/a
D: after the tree        +8.7       -99.9      +119.8     -83.5
D: after repair          -4.2       +21.1      +99.6      +5.8
D: after global route    -4.5       +28.1      +94.5      +9.3
D: routed                -0.8       +20.3      +109.8     +5.8
D: sign-off timing       +1.7       +6.0       n/a        n/a
=======================  =========  =========  =========  =========

Layout D reads +320.6 ps of setup and +20.3 and +5.8 ps of hold in
shift mode in the flow. It holds 388 clock buffers and about 10,700 hold
buffers (6,792 after the tree, 3,884 after global routing), and routed with
no violation. Most hold buffers pad the SRAM inputs and the port inputs,
where the 5% derates on a tree of 230 to 435 ps cost about 40 ps.

The static drop with the bumps as sources and the tile at its measured
14.48 mW is 8.86 mV (1.266%) on VDD and 10.19 mV (1.455%) on VSS, under the
top's 2.5% share. With the tile at its planning estimate of 120 mW, before
its sign-off had run, layout C read 1.381% and 1.874%.

The equivalence check proved ``final.v`` of runs C and D
equal to the RTL with the tiles and SRAMs as black boxes, scan_en held low
and the scan outputs off both sides (exit 0, in 4 s). A copy with one AND2 turned into
an OR2 gave no proof (exit 2), and the target fails on that.

Flat timing
-----------

``make flat-timing`` reads the routed top and the routed tile's netlist, with
the tile's SPEF of each corner on each of the eight instances, and times
func and shift at SS and FF. On layout D it fails by a few ps:

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   SS      -5.4        +20.3
func   FF      +99.7       +5.8
shift  SS      +320.6      +20.3
shift  FF      +336.7      +5.8
=====  ======  ==========  =========

The miss is the chan port path from ``chan_valid`` into
``u_hfeed.u_chan.word_q[2]`` (three endpoints, -15.9 ps in all), the same
path that sign-off passes at +1.7 ps on the top alone. In the flat run the
mean clock arrival, from which the port budgets count, takes in the tiles'
registers as well and comes out later, so the input arrives later. No path
inside a tile fails.

The first flat run, on layout A, read -30.1 ps inside ``u_tile_6`` and
-99.2 ps of shift hold from scan_en into the port registers' SE pins. The
tile's netlist and its SPEF came from two runs of the tile's flow then, so
that run may have mixed two tile layouts. The shift hold miss led to the
shift-mode hold pass of run B.

The script was also seen to fail on bad input. With every capacitance of
the tile's slow SPEF doubled, setup in func SS fell to -139.3 ps. With the
tile's netlist missing, the run stopped at
``flat_timing: build/det_tile/missing.v is missing``.

Whole sign-off
--------------

The whole run on layout D took 88 minutes, most of it in drc. It passed 27
checks, among them slack, clocks, electrical, routing, ir, power, lvs and
drc, and failed three::

    FAIL  crossings    4 of 5 items passed, 510 s
            fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset.u_sync.stage1_q (core_clk).
    FAIL  levels       0 of 1 items passed, 0 s
            fail det_tile: build/signoff/det_tile/report.json says FAIL, but changed since: rtl/tile/tile_lane.sv, ...
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL vaasa_det (not signed off): 27 passed; failed: crossings, levels, record

The reset's crossing entry names mode func only, so the shift mode needs an
entry of its own in the sign-off settings. The levels check waits for a
passing tile run on the current tile RTL, and the record for a run with
``--record``. All three stand in ``signoff/pending``, with the flat timing
miss. Sign-off's drop was 1.48% on VDD and 1.37% on VSS, and its power
278.8 mW with each tile at 14.48 mW.

Not checked
-----------

- The GDS holds the SRAMs as empty cells, since the kit has no layout for
  them.
- The scan chains were traced in the layout but not shifted in simulation
  here.
