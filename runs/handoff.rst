Hand-off views of release 1.0
=============================

``make handoff`` gathered the views in ``build/handoff`` and read each one
back in a fresh session. It ran twice on the same layouts: the tile's
``final.def`` (md5 28affbc8…) and the top's (md5 58a415b2…) that both
whole ``make signoff`` runs built and signed off.

The first run, from commit 1441d2f on a copy of the first release run's
build (commit a32c415), failed one check, which led to a fix::

    FAIL  pin table vaasa_det in doc/integration.rst  differs from build/vaasa_det/final.def: run scripts/pin_table without --check

The integration notes still held the top's pin offsets from an earlier
layout: the pins on the east and west edges had moved since, by up to
21 µm (soft_ready).
``scripts/pin_table`` rewrote the table (commit 5bbd3bc), and the next run
passed all 11 checks. The release run's checkout (commit 2888034) then ran
``make handoff`` right after its ``make signoff``, in 139 s, and gave the
same 11 lines. Its hand-off GDS files are byte for byte the ones that
sign-off read in that run::

    PASS  det_tile LEF  det_tile 112.32 x 79.92 um, 316 pins, obstructions M1,M2,M3,M4,M5, supplies on M5, pin order of 314 pins matches
    PASS  det_tile GDS  det_tile 112.32 x 79.92 um, 316 pin labels
    PASS  det_tile Liberty slow  313 ports, setup, hold and clock-to-output within 0.55 ps (worst xo_rd_data[42] max_rise, layout 284.40 and view 283.85 ps), clock latency 153.9 to 182.2 ps, tolerance 2.0 ps
    PASS  det_tile Liberty fast  313 ports, setup, hold and clock-to-output within 0.32 ps (worst xo_rd_data[25] max_fall, layout 505.88 and view 505.56 ps), clock latency 92.3 to 107.9 ps, tolerance 2.0 ps
    PASS  det_tile Liberty typical  313 ports, setup, hold and clock-to-output within 0.36 ps (worst xo_rd_data[31] max_fall, layout 399.16 and view 398.80 ps), clock latency 115.0 to 134.2 ps, tolerance 2.0 ps
    PASS  pin table det_tile in doc/integration.rst  equals the table from build/det_tile/final.def, 33 rows
    PASS  vaasa_det LEF  vaasa_det 495.28 x 246.84 um, 259 pins, obstructions M1,M2,M3,M4,M5,M6,M7,M8,M9, supplies on M8,M9
    PASS  vaasa_det GDS  vaasa_det 495.28 x 246.84 um, 259 pin labels, 8 det_tile, 6 fakeram7_256x32, 4 fakeram_256x64, 8 fakeregfile_128x64
    PASS  vaasa_det netlist and func constraints  18781 instances linked (8 det_tile, 18 SRAMs), no unconstrained endpoint, slow setup 23.8 hold 20.7 ps, fast setup 114.2 hold 6.3 ps (source within 1.0 ps)
    PASS  vaasa_det netlist and shift constraints  18781 instances linked (8 det_tile, 18 SRAMs), no unconstrained endpoint, slow setup 325.9 hold 20.7 ps, fast setup 339.6 hold 6.3 ps (source within 1.0 ps)
    PASS  pin table vaasa_det in doc/integration.rst  equals the table from build/vaasa_det/final.def, 14 rows

The whole target took 124 s to 139 s on a build whose layouts were
already routed.

What each check read
--------------------

- LEF and GDS of each level (``scripts/readback_layout``, KLayout): the
  outline against the routed DEF's die, every DEF pin present with its layer
  and edge, the obstruction and supply layers, for the tile the pin order
  against the floorplan's list, and for the top's GDS the instance count of
  each macro and that the tile's own layout is merged in.
- The tile's Liberty at each corner (``scripts/readback_liberty.tcl``, two
  sta sessions a corner): the routed tile's netlist and that corner's SPEF
  are timed with no port delays, then the view alone, and every port's
  setup, hold and clock-to-output must agree within 2 ps. The fast view's
  clock latency (92 to 108 ps) lies well under the slow view's (154 to
  182 ps), so each view carries its own corner's delays; each was written in
  a session of its own.
- The top's netlist with each mode's hand-off constraints
  (``scripts/readback_netlist.tcl``, sta): all 18,781 instances link with
  no unresolved cell, no endpoint is unconstrained (from release 1.6: none
  that can change in the mode), and the worst setup and
  hold at SS and FF, with the top's slow and fast SPEF and the tile's slow
  and fast Liberty, are within 1 ps of what the source constraints give on
  the routed top in the flow.
- The pin tables of the integration notes against each routed DEF
  (``scripts/pin_table --check``).

What was not read back
----------------------

- The top's typical SPEF (``vaasa_det_typical.spef``) is written but no
  check reads it. The tile's typical SPEF is read only by the typical
  Liberty check.
- The GDS files were not run through DRC or LVS again here. Sign-off's
  ``drc`` and ``lvs`` judged the same files in the release run (the top's
  GDS is the file sign-off read; the tile's is its ``final.gds``).
- The top has no timing model of its own: integration times it from the
  netlist, the SPEF and the constraints.
- The netlist readback times the top with the tiles as Liberty views, not
  flat. Flat timing with the tiles' netlists and SPEF is ``make
  flat-timing``, a step of the release run.
- The hand-off constraints name one reference register of the routed top
  for the port budgets (the integration notes explain it). They fit only
  this netlist.

Release 1.1
-----------

``make handoff`` on the release 1.1 layouts (clean checkout of commit
80385f4, after its ``make signoff``) passed all 11 readback checks in
147 s::

    PASS  det_tile LEF  det_tile 111.456 x 82.08 um, 316 pins, obstructions M1,M2,M3,M4,M5, supplies on M5, pin order of 314 pins matches
    PASS  det_tile GDS  det_tile 111.456 x 82.08 um, 316 pin labels
    PASS  det_tile Liberty slow  313 ports, setup, hold and clock-to-output within 0.67 ps, clock latency 165.2 to 195.2 ps, tolerance 2.0 ps
    PASS  det_tile Liberty fast  313 ports, setup, hold and clock-to-output within 0.36 ps, clock latency 103.3 to 120.5 ps, tolerance 2.0 ps
    PASS  det_tile Liberty typical  313 ports, setup, hold and clock-to-output within 0.49 ps, clock latency 125.8 to 147.0 ps, tolerance 2.0 ps
    PASS  pin table det_tile in doc/integration.rst  equals the table from build/det_tile/final.def, 33 rows
    PASS  vaasa_det LEF  vaasa_det 491.824 x 251.16 um, 259 pins, obstructions M1,M2,M3,M4,M5,M6,M7,M8,M9, supplies on M8,M9
    PASS  vaasa_det GDS  vaasa_det 491.824 x 251.16 um, 259 pin labels, 8 det_tile, 6 fakeram7_256x32, 4 fakeram_256x64, 8 fakeregfile_128x64
    PASS  vaasa_det netlist and func constraints  18505 instances linked (8 det_tile, 18 SRAMs), no unconstrained endpoint, slow setup 10.1 hold 21.5 ps, fast setup 99.1 hold 3.9 ps (source within 1.0 ps)
    PASS  vaasa_det netlist and shift constraints  18505 instances linked (8 det_tile, 18 SRAMs), no unconstrained endpoint, slow setup 325.1 hold 21.5 ps, fast setup 339.2 hold 3.9 ps (source within 1.0 ps)
    PASS  pin table vaasa_det in doc/integration.rst  equals the table from build/vaasa_det/final.def, 14 rows

The pin tables of the integration notes were written from the same
layouts before the run.

Release 1.6
-----------

The first ``make handoff`` on the release 1.6 layouts (the release run's
build of commit aa4bcdb) read back 10 of the 11 views and failed one::

    FAIL  vaasa_det netlist and func constraints  128 unconstrained endpoints, such as {scan_out[0]} {scan_out[10]} {scan_out[11]}

Release 1.6 gates the scan pipeline's two register stages at each end of
the tile chains with clocks that scan_en alone opens. The func constraints
hold scan_en low, and sta then finds the 32 pipeline gates' outputs
constant at 0 and no clock at the pipeline's 128 registers. Listed one by
one on that hand-off, the 128 endpoints are scan_out[0] to scan_out[31],
the tiles' 32 scan_in pins, and the D pins of the 32 + 32 second-stage
registers (``near_sink_q``) of the two pipelines. The first-stage
registers' D pins are not listed, since a clocked arrival reaches them,
from the scan input ports and from the tiles' scan outputs. Each endpoint is captured by, or fed only from, a
register whose clock the case analysis stops, so none can change in func.
The shift constraints time all of them.

An exception cannot remove them from sta's list: a false path leaves an
endpoint unconstrained, and a delay bound on paths that never run would
be a figure with nothing behind it. The check now counts the endpoints that
are static in the mode apart (commit b8425c9): those whose capturing
register, or every register that launches their data, has its clock pin
held at a constant by the mode's case analysis. It names their number,
fails on a static endpoint outside the scan pipeline or in shift, and
fails on any other unconstrained endpoint as before.

On the same hand-off the new check gave::

    PASS  vaasa_det netlist and func constraints  19003 instances linked (8 det_tile, 18 SRAMs), no unconstrained endpoint that can change (128 static in func, such as {scan_out[0]} {scan_out[10]}), slow setup 7.3 hold 16.0 ps, fast setup 94.8 hold 3.8 ps (source within 1.0 ps)
    PASS  vaasa_det netlist and shift constraints  19003 instances linked (8 det_tile, 18 SRAMs), no unconstrained endpoint that can change (none static), slow setup 324.8 hold 16.0 ps, fast setup 339.1 hold 3.8 ps (source within 1.0 ps)

and on two bad copies of the func constraints, made by hand for the test::

    # the func SDC with one line added:
    #   set_case_analysis 0 [get_pins {u_collect.g_column[0].u_data_gate.u_icg/ENA}]
    FAIL  vaasa_det netlist and func constraints  48 endpoints static in func outside the scan pipeline, such as {u_collect.g_column[0].word_q[0]$_DFF_P_/SI} {u_collect.g_column[0].word_q[13]$_DFF_P_/SI} {u_collect.g_column[0].word_q[14]$_DFF_P_/SI}
    # the func SDC without the two set_input_delay lines of obs_valid and obs_data:
    FAIL  vaasa_det netlist and func constraints  65 unconstrained endpoints, such as {u_parser.in_data_q[0]$_DFF_P_/D} {u_parser.in_data_q[10]$_DFF_P_/D} {u_parser.in_data_q[11]$_DFF_P_/D}; slow: setup 21.35, hold 16.04 ps, where the source constraints gave 7.05 and 16.04; fast: setup 154.98, hold 3.80 ps, where the source constraints gave 94.77 and 3.80

The func readback's slow setup (+7.3 ps) times the tiles as Liberty views;
flat timing and sign-off give +6.3 ps on the ECO's top. From commit
827a75f ``make handoff`` is the last step of ``make signoff``.
