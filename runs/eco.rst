Release 1.4 ECO: τ floor at soft_data[8]
=========================================

From release 1.4 the τ field of the soft word carries max(τ₅, 1). Bits 23:9
are zero whenever the floor acts, so only soft_data[8] changes: its register
now takes its old input OR the NOR of the inputs of bits 23:9 (the plan's
section "Release 1.4: τ floor in the soft word, as an ECO"). We made the
change on release 1.3's routed top, as a difference at the register, and
left every start cell where it was. The RTL and the model change only as
the patch in ``eco/``, which make applies to a copy under ``build/``.

The figures below are from the working build and from the whole sign-off
run ``signoff run signoff/vaasa_det_eco.toml -j 4 --record --out
build/so-eco-1`` on it, whose figures commit 2552802 recorded. The release
run at commit f964707 rebuilt the same ECO layout byte for byte (final DEF
MD5 7e4c79d8c68cfac045aafad6cd646993) and signed it off with the same
figures (``release-1.4.rst``).

The change in the layout
------------------------

``flow/vaasa_det_eco/eco.tcl`` reads release 1.3's ``final.odb``, traces
soft_data[8] to soft_data[23] back from their pins to their registers and
checks that each register's D net is the bit's own next value (every path
from D to the pin holds an even number of inversions, the register's QN
included). It then adds five cells:

===============  ====================  ========================================  ======================
cell             master                inputs                                    place (µm)
===============  ====================  ========================================  ======================
tau_floor_or_a   OR5x1_ASAP7_75t_L     D nets of soft_data[9] to [13]            487.782, 129.330
tau_floor_or_b   OR5x1_ASAP7_75t_L     D nets of soft_data[14] to [18]           488.268, 129.600
tau_floor_or_c   OR5x1_ASAP7_75t_SL    D nets of soft_data[19] to [23]           488.700, 129.600
tau_floor_nor    NOR3x1_ASAP7_75t_SL   tau_floor_any_a, _b, _c                   489.132, 129.600
tau_floor_join   OR2x2_ASAP7_75t_SL    D net of soft_data[8], tau_floor_zero     488.214, 129.330
===============  ====================  ========================================  ======================

tau_floor_join drives the new net tau_floor_next into the D pin of
``u_collect.soft_data[8]$_DFF_P_`` (at 488.808, 128.790), ahead of its scan
input, which stays as it was. The cells were placed on the register and
legalized to the nearest free sites with every start cell locked. They
stand 0.9 to 1.6 µm from the register. The fill came out before
legalization and went back after routing: three fill cells under the new
cells are gone (a DECAPx6, a DECAPx4 and a FILLERxp5) and a DECAPx10 became
a DECAPx2. Sign-off's frozen check does not count fill.

Only the nets that gained or lost a pin lost their wires: the 16 D nets of
soft_data[8] to [23] and the five new nets. Global route ran incrementally
and detailed route reported no violation. ``scripts/def_diff`` on the two
DEF files (``make eco-vaasa_det_eco`` writes ``changes.txt``)::

    cells_added 5
    cells_removed 0
    cells_resized 0
    cells_moved 0
    fill_added 0
    fill_removed 3
    fill_resized 1
    nets_added 5
    nets_repinned 16
    nets_rewired 0

No other net's wiring changed, so the router touched nothing it was not
asked to. The ECO stage took 6 s and the final views 4 s.

The only repair is on the new cells. On the extracted wires each new gate
takes its SLVT twin, which has the same layout and pins, where that gives
soft_data[8]'s register more setup slack and keeps hold above the routed
margin of 8 ps. Three of the five took it::

    eco: tau_floor_nor to NOR3x1_ASAP7_75t_SL, setup slack 15.6 to 17.8 ps
    eco: tau_floor_or_c to OR5x1_ASAP7_75t_SL, setup slack 17.8 to 23.2 ps
    eco: tau_floor_join to OR2x2_ASAP7_75t_SL, setup slack 23.2 to 28.5 ps

``runs/vaasa_det_eco_region.png`` shows the corner of the soft port
registers with the five cells (the ``…or_a``, ``…join``, ``floor_nor``,
``…or_b`` and ``…or_c`` labels above soft_data[8]'s register).

Frozen check and goals
----------------------

``[frozen]`` in ``signoff/vaasa_det_eco.toml`` starts from release 1.3's
``final.def`` and keeps ports, pins, pin order, outline, placement and
clock tree, with no exception::

    PASS  frozen       6 of 6 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=5 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21

=================  ==========  ========
goal               limit       measured
=================  ==========  ========
cells_added        at most 20  5
cells_removed      0           0
cells_moved        0           0
nets_rerouted      at most 40  21
=================  ==========  ========

The ECO's abstract LEF is byte-equal to release 1.3's (``make
eco-lef-vaasa_det_eco``), and the pin check finds all 257 pins where the
integration notes list them.

The soft_data[8] path
---------------------

The flow's extraction at SS, worst path into the register's D pin. Before
the ECO the worst path came through bit 8's own select. After it, the worst
one comes through bit 10's select and the three floor gates:

=========================================  ==============  ==============
part                                       release 1.3     release 1.4
=========================================  ==============  ==============
start                                      read_ptr_q[0]   read_ptr_q[1]
clock at the start                         440.6 ps        441.2 ps
clock to output                            56.8 ps         77.7 ps
read select and FIFO mux to the D net      300.7 ps        460.1 ps
                                           (bit 8)         (bit 10)
τ floor gates (OR5, NOR3, OR2)             none            71.4 ps (33.8,
                                                           13.7, 23.9)
arrival at D                               799.0 ps        1050.5 ps
required time                              1065.0 ps       1078.7 ps
setup slack, SS                            +266.0 ps       +28.2 ps
hold slack, FF                             +26.9 ps        +37.2 ps
=========================================  ==============  ==============

The register's setup time falls from 29.4 to 15.8 ps because its D input
now comes from an OR2 with a sharp edge. The bits that feed the floor lost
a little to the extra load: bit 21's D had +91.5 ps at SS and has +84.5 ps.

Before and after
----------------

=========================================  ==========================  ==========================
figure                                     release 1.3 (release run)   release 1.4 ECO
=========================================  ==========================  ==========================
sign-off verdict                           SIGNOFF PASS, 30 passed     SIGNOFF PASS, 30 passed
setup slack at sign-off                    +24.1 ps (obs_data[63])     +22.2 ps (obs_data[63])
hold slack at sign-off                     +5.8 ps (scan_in[14])       +5.4 ps (scan_in[14])
flat timing with the eight tiles, setup    +17.6 ps (func SS)          +17.6 ps (func SS)
flat timing, hold                          +8.0 ps (FF)                +8.0 ps (FF)
soft_data[8] D, setup at SS (flow)         +266.0 ps                   +28.2 ps
placed cells                               18,991                      18,996
wire                                       344,017 µm                  344,081 µm
vias                                       175,200                     175,291
port skew at SS                            22.2 ps                     22.0 ps
power, block (TT)                          280.723 mW                  280.723 mW
static IR drop                             1.36%                       1.36%
=========================================  ==========================  ==========================

The sign-off setup and hold figures fell by 1.9 and 0.4 ps without a
change to either path. Sign-off times the port budgets from a reference
register near the mean clock arrival of the top's registers. The mean moved
by 0.005 ps at SS (408.487 to 408.491 ps; we did not trace which register's
arrival moved), and sign-off chose another register
(``u_rfeed.g_obs_set[0].g_half[0].out_q[58]`` at 438.3 ps at SS, in place
of ``u_hfeed.u_sched.drained_slot_q`` at 436.4 ps). The obs_data[63] path
arrives 1.9 ps later against it, stage for stage as before. With the
reference chosen before the parasitics are read, as the top's own final
report does, the flow's timing of both layouts gives the same worst setup
(+15.2 ps, obs_data[63]) and hold (+8.2 ps).

Function and equivalence
------------------------

* ``make eco-midreset``: release 1.3's RTL against the regenerated cases
  fails midreset on 256 words in the collision and reset_start runs and on
  358 (the same 256 and 102 words compared before the mid-traffic reset) in
  the reset_mid run, each mismatch in bit 8 of the first 256 words. The
  patched RTL passes all five runs.
* ``make eco-floor``: a unit bench of the patched collector sends 1,024
  words, 139 with τ = 0 and every single-bit τ, and checks every field of
  every word out. It fails on release 1.3's collector (139 τ mismatches)
  and on a copy whose NOR leaves out bit 14 (7 mismatches). The locked
  bench alone would not see a NOR that drops bit 11 or any of bits 14 to 23,
  since the cases carry no such τ.
* Equivalence (``make equiv-vaasa_det_eco``) proves the ECO's netlist equal
  to the patched RTL. Release 1.3's netlist against the same RTL is
  not equivalent, at soft_data[8].
* Sign-off's ``equiv`` and ``rtl`` checks pass on the ECO level, its bench
  runs 11 of 11 on the regenerated cases, gatesim passes, coverage is
  99.79% of lines and 99.35% of branches, and the mutants are 30 of 30 and
  20 of 20 (``build/so-eco-1``).
* The lock check fails on a configuration of this name that leaves out the
  locked ECO limits (tried once on a copy: "1 locked limits files of this
  name are not included").
* On the ECO's layout the scan shift passes all 36 chains, the four-state
  reset check passes on the patched RTL, and flat timing passes in func and
  shift at SS and FF.

What was not checked
--------------------

* No mutant of sign-off's draw fell in the floor's lines, so the mutant
  figures say nothing of the ECO logic. The unit bench above covers it.
* The τ floor is proved equal to the patched RTL, and the patched RTL is
  tested against the patched model. No check proves the patched model
  right beyond its own self-checks and the case midreset.
* The rest is as for release 1.3: DRC is window-sampled, LVS traces metal
  only, the SRAMs have typical views only and empty GDS, crosstalk is not
  analysed, and the top's typical SPEF is read by no check.
