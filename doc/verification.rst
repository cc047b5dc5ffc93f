Verification
============

The top level is verified by one self-checking testbench,
``tb/vaasa_det_tb.sv``, written from the specification and the interface
description without reference to the RTL. It drives the three streams of
``vaasa_det`` from a case of the reference model and compares every soft
word with the model's, so that a run passes only when the whole output of
the case has arrived, in order and bit-exact. The cases are in
``tests/cases`` and are described there.

Testbench
---------

A case is read with ``$readmemh`` into arrays sized for the largest case.
``len.hex`` gives the number of words in each file, and the bench checks that
the case holds 256 soft words and 384 channel words for every well-formed
OBSERVATION packet before it starts. It also walks the packet headers, so it
knows where each packet starts and where each group's observations end.

Two sources drive ``obs`` and ``chan`` and a sink drives ``soft_ready``. All
of them change their outputs just after a rising edge and sample the block's
outputs at the edge, and a source that has raised valid holds it and its word
until the transfer. Random choices come from a generator of the bench's own,
one per source, seeded from ``+seed``, so that a run is repeatable in both
simulators. The clock period is taken from ``+period_ns``.

Every reset is applied between clock edges, so the edge numbers of the
reset table in the specification are known exactly. In every run the first
reset is followed by a word offered on ``obs`` in the first cycle in which
the port can take it, and on ``chan`` too unless the run holds the channel
stream back. After a reset in mid-traffic both sources start again from
their first word, as the specification requires, and the expected output
starts again from the case's first soft word.

The checks below are made in every run, from the fourth edge after the first
reset is asserted, so that a start from an unknown or random state is never
judged:

* every soft word equals the case's word at its position, and no word arrives
  beyond the case's last;
* once ``soft_valid`` is high without ``soft_ready``, it stays high and
  ``soft_data`` stays the same until the transfer;
* ``obs_ready``, ``chan_ready`` and ``soft_valid`` are never unknown;
* ``obs_ready``, ``chan_ready`` and ``soft_valid`` are low from the fourth edge
  after reset is asserted to the fifth edge after it is released, which is
  the window of the reset table, so no word is taken while the block is in
  reset;
* both streams are taken completely by the end of the run.

A watchdog ends a run that has seen no transfer on any port for 20,000
cycles, or that runs far beyond the length of its case. Each run prints the
count of every check and ends with ``BENCH PASS`` or ``BENCH FAIL``. A failing
soft word is printed with its group, subcarrier and layer and with both words
split into x̂, τ and tag.

Runs
----

Each run is named by its plusargs. The last column gives the findings of the
design review that the run covers.

===============================================  ===============================================  ===============================================  ==============
run                                              stimulus                                         checked in addition                              covers
===============================================  ===============================================  ===============================================  ==============
``+test=workload +case=workload``                six groups with both sources always valid and    steady interval between group completions,       findings 1, 2,
                                                 ``soft_ready`` high                              each interval that ends at group 2's completion  3 and 7
                                                                                                  or later, at most 4,300 cycles at L = 4,
                                                                                                  printed as ``FIGURE group_cycles``
``+test=backpressure +case=workload +seed=1``    ``soft_ready`` low in random stretches, with a   the tag and τ of every word, against a case      finding 5
                                                 stall of 1,000 to 2,500 cycles inside slot B of  whose tag changes at every group
                                                 every even group, which holds the next group's
                                                 Z(B) pass of iteration 1, and one of 4,500 to
                                                 6,000 cycles just before the last word of every
                                                 odd group, which holds the Z(A) pass of the
                                                 group after the next
``+test=gaps +case=workload +seed=1``            random gaps on both inputs and ``soft_ready``;   observation packets 0 and 1 are taken while no   findings 1 and
                                                 the channel stream starts only after             channel word has been sent                       13
                                                 observation packets 0 and 1 are in and the
                                                 observation stream has stalled; both streams
                                                 stop before group 3 until group 2 is out, then
                                                 2,000 idle cycles
``+test=collision +case=midreset``               both sources always valid, but the last word     y load writes of slot B words that meet the      finding 16
                                                 of observation packet 2 is held until the Z(B)   pass's reads of them, judged by the soft words
                                                 pass of iteration 4 of group 1 is about to       and by ``y_read_collision``
                                                 start, so that the y load of group 2 starts
                                                 with that pass (see below)
``+test=config +case=config``                    configuration packets before, between and                                                         findings 6 and
                                                 after observation packets, partial updates                                                        15
``+test=fullscale +case=fullscale``              full-scale H and y, then extreme random values,  the Onsager term with c above 3, a ramp 64       finding 7
                                                 then four groups on a diagonal channel (see      inside its clip, and gain entries read from
                                                 below)                                           both banks while the other bank is rewritten
``+test=malformed +case=malformed``              unknown types, wrong lengths, reserved and
                                                 spare bits set
``+test=reset_mid +case=midreset +seed=1``       a reset of minimum length while group 0 or 1     words before the reset against the case's        findings 8
                                                 streams out and both inputs are stalled, with    prefix, the reset window, a word offered in the  and 9
                                                 a soft word held by ``soft_ready`` until the     first cycle after it, the whole case after it
                                                 edge at which the reset reaches the port
``+test=reset_start +case=midreset +seed=N``     seeds 1, 2 and 3: a reset of minimum length at   as for ``reset_mid``, and group 0 of             findings 9
                                                 time zero, then one inside a channel matrix and  ``midreset`` uses the reset configuration,       and 17
                                                 inside observation packet 1 (odd seeds, after    which the reset must restore
                                                 group 1's configuration) or packet 0 (even
                                                 seeds)
===============================================  ===============================================  ===============================================  ==============

A reset in mid-traffic is asserted in a cycle chosen at random. From that
edge on, both sources offer a word, so valid is high in the cycle in which
the reset reaches the port registers and in the first cycle with them
cleared. In ``reset_mid`` the sink also holds ``soft_ready`` low until a soft
word waits and raises it again for the edge at which the port registers
clear, so that word is taken at that edge and ``soft_valid`` must be low at the
next. The bench prints the valid signals at both edges and the edge at which
each source's first word is taken after the reset.

Groups 2 to 5 of ``fullscale`` set only H(k, k), so each real dimension of z
follows its own row of y and the case can put z exactly where a check needs
it. A dimension with y = 0 stays on the zero threshold in every iteration,
with one ramp on its slope and x̂ = 0, and one at full scale stays off every
slope. They were added for mutants that survived the first sign-off runs
(see Coverage and mutants).

* Group 2 keeps 24 dimensions on the zero threshold under gains near 4,095,
  so c stays between 12,300 and 13,800 (about 3) and the Onsager term
  decides r on rows 13 and 15. Layer 12 puts z_I = −776 under a gain of
  4,088, which leaves the ramp at −768 exactly 64 inside its lower clip
  (v = −32,704). Layer 14 is QPSK at full scale, where any wider
  constellation would give another x̂. On subcarriers 0 and 8, r of row 13
  lands on a rounding tie in iteration 2, and the z that follows lies at the
  edge of a slope.
* Groups 3 to 5 make every layer QPSK and give each subcarrier d dimensions
  on the zero threshold, so c = rs(g·d, 3) and τ walks through the gain
  entries that σ², τ₁ and d select. Their tables are random, a third of the
  entries small so that τ can fall as well as rise. Tile 0 reads entries 31,
  27, 23, 11 and 9 of bank 1 in group 3, entries 4 and 27 to 31 of bank 0 in
  group 4, and entries 2 to 5, 7, 8 and 10 of bank 1 in group 5, with no τ
  at its clamp. Group 3 reads entries 31 and 11 after group 4's table has
  been written into bank 0, so an entry that takes a write meant for the
  other bank or for another entry, or that follows the configuration bus,
  changes τ.

The lanes case is run by ``tests/run_lanes`` with the RTL built at two and
three lanes (``+define+VAASA_LANES=2`` and ``3``), with the plain stimulus of
``+test=lanes``. The results do not depend on the lane count, so the same
expected words apply. This covers finding 4.

The macro models in ``sim/models`` return unknown read data where the real
macro gives no defined value, as on a read of a residual word in the cycle
in which it is written (finding 16). In the four-state run such data would reach
the soft words and fail the comparison.

Assertions
----------

The RTL holds no assertions. They are in checker modules in ``tb/checks``,
one file for each unit, and every file binds its checker into each instance
of the unit with ``bind``. The files are listed in ``sim/checks.f``, which
``tests/run_bench`` (and with it ``tests/run_lanes``) and ``tests/run_xcheck``
compile with the RTL, so every Verilator and four-state run of the testbench
and of ``tests/xcheck_tb.sv`` evaluates them. They are not in the bench lists
of the design files, because the sign-off command's design check fails a
bench that binds into the design (``bench/inside``). The sign-off command's
bench, gate-level and mutant runs therefore run without them. A checker arms
itself at the first clock edge at which it sees its unit's reset high, and
every assertion is off while that reset is high, so a random or unknown
start state is never judged. Armed from time zero instead, the checkers
failed ``job_overlap`` at time zero in Verilator runs that started from all
ones and from random values, which pass as they are.

=================================  ==============================  ==========================================================
file                               assertions                      checked
=================================  ==============================  ==========================================================
``tile_lane_checks.sv``            ``operand_h_load``,             the operand and x̂ registers take their inputs one
                                   ``operand_x_load``,             cycle later (the one-cycle register-file read)
                                   ``x_operand_load``
``tile_register_file_checks.sv``   ``lane_read``, ``entry_load``   a lane port returns the entry that its address names, for
                                                                   every known address of the 32 at every L, and an entry's
                                                                   clock gate opens exactly when a write port names it
``tile_sequencer_checks.sv``       ``lane_port_conflict``,         an R slice and a row-0 Z slice never share the lane
                                   ``lane_port_order``,            ports, a lane addresses only its own layers, and the
                                   ``lane_reach``,                 lane address register's gate opens exactly in the
                                   ``address_load``                cycles of the load table
``tile_accumulators_checks.sv``    ``ring_still``,                 the ring stands still until the last pair is read, and
                                   ``layer_start``, ``pair_read``  a layer pair is read after its last product and before
                                                                   the layer starts again
``tile_residual_checks.sv``        ``word_load``,                  the residual word and the three stages of y·2⁸ + o load
                                   ``onsager_load``, ``o_load``,   exactly in the cycles of the load table
                                   ``base_load``
``tile_denoiser_checks.sv``        ``job_overlap``                 denoiser jobs never overlap
``vaasa_hbcast_checks.sv``         ``hb_latency``, ``set_access``  the tile pins carry a slice two cycles after its H
                                                                   address, and no H set is read and written in one cycle
``vaasa_rfeed_checks.sv``          ``y_read_collision``,           no y load write meets a read of the same residual word
                                   ``write_port_collision``,       or an r write-back, and no observation set is written
                                   ``obs_set_access``              and loaded in one cycle
=================================  ==============================  ==========================================================

The load table is the one under Tile register loads in the interface
description. Each load check computes its condition in the checker from the
unit's ports, and the sequencer's checker follows the pass type from the
commands itself, so a fault in the enable logic cannot hide in the check.
The checks compare the gate enable with ``===``, so an unknown enable fails
them in the four-state runs.

The assertions moved out of the RTL without a change of logic.
``tests/run_rtl_equiv 44a8e9f`` synthesizes the RTL of that commit and of
the working tree with the same script, and proves the working tree's RTL
equivalent to the netlist of the commit, for the tile and for the top with
the tile and the SRAMs as black boxes. It reported::

    PASS  det_tile: the working tree's RTL is equivalent to the netlist of 44a8e9f, and the synthesized netlists are identical
    PASS  vaasa_det: the working tree's RTL is equivalent to the netlist of 44a8e9f, and the synthesized netlists are identical

On a copy with a lane that ignores the conjugate and a feeder that never
skips a colliding y load write, it failed at the tile (not equivalent) and
at the top (no answer).

Every checker file was seen to fail the bench on a broken copy of the RTL.
All ten Verilator runs failed on each copy, and in every run the assertion
below fired.

=================================  ==============================================  ==========================
file                               break in the copy                               assertion
=================================  ==============================================  ==========================
``tile_lane_checks.sv``            H's Q part loaded without the conjugate         ``operand_h_load``
``tile_denoiser_checks.sv``        first stage valid of the denoiser held high     ``job_overlap``
``tile_accumulators_checks.sv``    drain stops one pair early                      ``layer_start``
``tile_sequencer_checks.sv``       ``x_load`` without the Z pass bit               ``lane_port_conflict``
``tile_register_file_checks.sv``   lane read mux takes the neighbouring entry      ``lane_read``
``tile_residual_checks.sv``        ``word_valid`` inverted (mutant 91)             ``onsager_load``
``vaasa_hbcast_checks.sv``         H set write select inverted                     ``set_access``
``vaasa_rfeed_checks.sv``          y load started without waiting for the last     ``obs_set_access``
                                   R pass
=================================  ==============================================  ==========================

A copy of the feeder that never holds a y load write (``collide`` tied low)
passes every other run, because in them no load write meets a read of the
same residual word. ``+test=collision`` makes them meet. Group 1 starts as
chan_ready rises at the end of group 0, and its Z(B) pass of iteration 4
follows 3,868 cycles later. The bench offers the last word of observation
packet 2 from 3,859 edges after that rise, so the y load of group 2 starts
two cycles before the pass, and its first write of a slot B word lands on
the row that the pass reads. This offset comes from the latencies of the
parser and of the sweep's lookahead in the RTL, which the specification
leaves open. Any release from 3,858 to 3,862 edges meets the pass, and the
load then waits five to one cycles. A probe of the feeder's hold condition,
in a scratch build, counted four held writes in a row on the clean RTL, the
longest wait that the specification gives at L = 4, and the run passed in
Verilator and in the four-state simulator. On the copy, ``y_read_collision`` fired 512 times
(every tile on every slot B row) in both simulators. The soft-word
comparison failed on its own as well, on 28 of 768 words in Verilator built
without the checkers, where the macro model's unknown read data becomes a
pseudo-random value, and on 128 in the four-state simulator. Every other run
passed on the copy. The feeder's checker now counts the held writes and
prints them as ``FIGURE y_load_writes_held``, 4 in the collision run and 0
in the others, and fails the collision run if it held none. That check was
seen to fail on a workload run given ``+test=collision`` as a second test
name. When the parser's or the sweep's latency changes, the run has to be
tried on such a copy again.

Running
-------

The own tests have make targets in ``tests/tests.mk``.

=====================  ===========================================================
target                 runs
=====================  ===========================================================
``make bench``         ``tests/run_bench``, every run above in Verilator
``make lanes``         ``tests/run_lanes``, the lanes case at L = 2 and 3
``make regfile``       ``tests/run_regfile``, the register file alone at L = 2, 3
                       and 4
``make model-check``   the model's self-checks and ``model/make_cases.py --check``
``make xcheck``        ``tests/run_xcheck``, the four-state reset check below
``make scan-shift``    ``tests/run_scan_shift``, the scan shift at both levels
``make scan-capture``  ``tests/run_scan_capture``, a scan capture of the lane
                       read ports on the routed tile
``make rtl-equiv``     ``tests/run_rtl_equiv``, the working tree's RTL against
                       the RTL of a revision (HEAD unless named)
=====================  ===========================================================

``tests/run_bench`` builds the bench in Verilator as the sign-off command does,
with the bound checkers added, and runs the list above, printing one line a
run with its time and closing with the count of passed and failed runs. With
``--four-state`` it runs the same list in the four-state simulator named in ``tools/tools.mk``, where the
registers start unknown. ``--only NAME`` selects runs by part of their name,
and ``--case-dir DIR`` reads the cases from another folder. Logs go to
``build/bench``.

All runs together must stay under 40 seconds in Verilator, because the
sign-off command repeats them for the netlists and for every mutant.
The ten runs simulate 242,293 edges. The four groups that ``fullscale``
gained add 16,512, and shortening the stalls inside slot B and the gap of
``gaps`` to what their checks need took back 6,045, so the list is 4.5%
longer than the 231,826 edges before. The sign-off command's bench check
took 44 s for them on commit 9f58e34, with the machine's 15 cores under a
load of about 10, and noted that as over 40 s. An idle machine was not
available for the measurement. The collision run adds 14,677 edges,
and ``tests/run_bench`` took 19.6 s for the eleven runs with the machine
under a load of about 7.

Four-state reset check
----------------------

``tests/run_xcheck`` runs ``tests/xcheck_tb.sv`` in the four-state simulator
that ``SIM`` in ``tools/tools.mk`` names, where every register and memory
starts unknown. The bench holds ``vaasa_det`` and, beside it, a lone
``det_tile``.

* The top gets a reset of minimum length from time zero, then the lanes case
  with random gaps on both inputs. ``soft_ready`` stays low for the first 32
  edges, so that only the reset can clear ``soft_valid``. Once group 0 is
  out, a second reset of minimum length comes in mid-traffic, and both
  sources start again from their first word.
* The tile gets a reset of three edges, a configuration write into bank 0,
  and R and Z passes of slot A in iterations 1 and 4 on random data.

From edge 3 after the first reset, where the port registers clear,
``obs_ready``, ``chan_ready`` and ``soft_valid`` must be known at every edge,
and ``soft_data`` too while ``soft_valid`` is high. The tile's ``rw_valid``
and ``xo_done`` must be known from edge 1 after its ``rst_n`` falls, and it
must return 64 r values a pass and pulse ``xo_done[0]`` once. The run covers
about 7,100 edges in 2 s and ends with ``XCHECK PASS``. It was seen to fail on
copies of the RTL in which the reset of ``soft_valid`` (unknown from edge 3 on)
or of ``xo_done`` in the denoiser (unknown at edge 1) had been removed.

Register file
-------------

``tests/run_regfile`` runs ``tests/tile_register_file_tb.sv``, a testbench of
``tile_register_file`` alone, at L = 2, 3 and 4 (``+define+VAASA_LANES``),
in the four-state simulator and in Verilator, with the checker of
``tile_register_file_checks.sv`` bound in. The testbench keeps its own model
of the 32 entries, written from the Register file section of the
specification. A pair write to pair p loads entries 2p and 2p + 1, an x write
loads its entry, and the pair write wins where both name one entry.

Inputs change at the falling edge. Every lane port, the denoiser port and
the drain port get a new address in every cycle, drawn from all 32 entries,
so about half of the lane addresses or more lie outside the lane's own
layers (k mod L ≠ l). The data of every port is compared with the model
before the rising edge, so a read in the cycle of a write must return the old
value. An entry is compared only once it has been written, because the
entries have no reset. A run goes through these steps after a reset of three
edges, which arms the checker:

* every entry is written through the pair ports, with its number in the low
  bits;
* entries 4 and 5 are written with different values, and then every lane
  reads entry 4 and then entry 5;
* an x write, a pair write and both writes on one entry are each read in
  their own cycle and in the next;
* every port walks through all 32 addresses;
* 4,000 random cycles, each idle or with a pair write, an x write or both,
  where a quarter of the x writes fall into the pair being written;
* the fill and the walk again.

A mismatch is reported with ``$error`` and fails the run. The run also fails
if a port was never compared, if a lane never got an address outside its own
layers, or if no read met a write or no pair write met an x write. The script
prints one line for each L and exits nonzero on any failure. ``--rtl FILE``
takes the register file from another file, and the logs go to
``build/regfile_unit``. With seed 1 on commit 7aa275d, every L passed in
both simulators:

===  ==============  ======================  ===========  =====================
L    reads compared  lane reads outside own  four-state   Verilator, with build
                     layers, each lane
===  ==============  ======================  ===========  =====================
2    16,458          2,024 to 2,035          under 0.1 s  4.7 s
3    20,569          2,533 to 2,818          under 0.1 s  4.6 s
4    24,684          3,058 to 3,103          under 0.1 s  4.5 s
===  ==============  ======================  ===========  =====================

Given the register file of release 1.0, whose lane ports at L = 2 and 4
select only among the entries of the lane's own layers, the run failed at
L = 2 (4,059 mismatches) and L = 4 (12,293) in both simulators, and passed at
L = 3, where that file already had the full mux. ``lane_read`` fired in every
failing run, 12,294 times at L = 4 in the four-state simulator, and
``entry_load`` never did. At L = 4 the directed step gave::

    neighbour, lanes read entry 4, cycle 20: lane port 1 address 4 returned 5b5b5b, entry 4 holds 4a4a4a
    register-file lane port 1: address 4 returned 5b5b5b, entry holds 4a4a4a

The assertion fired somewhat more often in Verilator (12,321 times), because
there the entries start random and it also judges reads of entries that have
not been written yet.

Scan shift
----------

``tests/run_scan_shift`` shifts a random pattern through every chain with
``scan_en`` high at the 10 ns shift period, in the simulator that ``SIM``
names, on the stitched netlists. For the tile it takes
``build/det_tile/final.v``, or else a netlist that
``tests/write_netlist.tcl`` writes from the tile's final or placed DEF. For
the top it takes ``build/vaasa_det/final.v`` (``--top-def`` names another DEF)
with the tile's netlist in all eight instances. The chain lists are the ones
that the flow writes, ``build/det_tile/scan_chains.txt`` and
``build/vaasa_det/scan_chains.txt``, and a missing list or netlist fails the
check with its name.

A chain of n scan flops must give back the pattern n cycles later, inverted
when n is odd, because SDFH has only a QN output. Chains 0 to 31 of the top run
through two pipeline flops on each side of a tile's chain, so they are four
cycles longer and invert as the tile's chain does. On a mismatch the script
looks for the length and polarity that the chain does have and prints them.
The kit's RVT cell models are renamed to the LVT and SLVT names at run time,
into ``build/scan_shift``, and taps get empty modules. Flop outputs get 50 ps
there, so that no flop behind a clock gate or a tree buffer can take its
neighbour's new value in the same time step, as zero-delay simulation allows.

=========  ======  ======================================================  ======
level      chains  length in cycles                                        time
=========  ======  ======================================================  ======
det_tile   4       1,528 (not inverted), 1,529 three times (inverted)      2 s
vaasa_det  36      1,532 and 1,533 through the tiles, 898 and 899 (32-35)  505 s
=========  ======  ======================================================  ======

These figures are from the final netlists and chain lists that the flow had
left in the build folder on commit 9f58e34, with the machine under load. With
chain 1 listed as 1,530 flops long, the check failed and reported that its
pattern arrives after 1,529 cycles, inverted, and without the top's final
netlist it failed and named the missing file.

Scan capture
------------

``tests/run_scan_capture`` checks that scan reaches every leg of the lane
read trees. It takes the tile's final netlist and chain list, as the scan
shift does, and ``tests/scan_capture_patterns.py`` writes one scan load a
pattern. In each load the 32 register-file entries hold distinct values,
each lane's address register holds an address outside its lane's layers,
and the sequencer's multiply stage holds a row-0 Z slice (``multiply_valid``
set, ``z`` set, ``first`` clear, every ``init`` bit set), so that one capture
clock loads every lane's ``x_operand`` from its read port. ``x_operand`` is
loaded with the complement of the value it should capture, and reset is
released. The bench shifts the load in with ``scan_en`` high, gives one
capture clock with ``scan_en`` low, shifts out and compares each lane's
``x_operand`` with the entry that its address names, printing the lane, the
address, the value seen and the entry that holds it for every miss.

The chains' polarity is traced from the netlist, flop by flop, and checked
first by a random shift through every chain. There are 64 patterns: 24 in
which every lane reads each of the 24 addresses outside its layers once, 8
with addresses inside them, and the same 32 again with every entry value
complemented, so that each bit of each entry reaches each lane as 0 and as
1. An unknown bit, a lane that never read some entry, a register of the load
that the chain list lacks, a missing file or a time-out fails the check.

On release 1.1's routed tile, whose lanes share one address register with
the low bits tied to the lane number, the check failed with all 192 reads
outside the lanes' layers missed and the 64 inside them correct, for
example::

    MISS pattern 17 lane 1 address 4 (outside own class): seen d17f64, the value of entry 5; entry 4 holds e8c2d2

In the release 1.2 run (commit f0224b0), on the tile's four chains of
1,540 and 1,541 flops, it passed with 192 and 64 reads correct in 10 s. The check does not test how the
sequencer loads the address registers, which only the bench and
``lane_reach`` exercise, and it runs at L = 4 only.

Coverage and mutants
--------------------

Both levels are run with ``signoff run signoff/NAME.toml --only
coverage,mutants -j 4``. The tile is judged inside the top's bench, at
instance ``dut.u_tile_0``, so its mutants sit in tile 0 and need subcarriers
0 and 8 to show them.

=========  ===================  ===================  ============  ========
level      lines                branches             mutants, all  control
=========  ===================  ===================  ============  ========
vaasa_det  99.8 % (973 of 975)  99.3 % (304 of 306)  30 of 30      20 of 20
det_tile   100 % (383 of 383)   99.1 % (106 of 107)  29 of 30      17 of 20
=========  ===================  ===================  ============  ========

These figures are from runs with ``--only bench,coverage,mutants`` after the
assertions moved into ``tb/checks``, with the RTL logic of commit 44a8e9f.
The RTL has fewer lines and branches than before because the flops that
armed the assertions and the accumulator reuse check left it. In the tile's
control draw one mutant was set aside by rule and drawn again. Before the
move, on commits 9f58e34 and 400b8a3, the same checks gave 30 of 30 and 20
of 20 at the top, and 30 of 30 and 17 of 20 in the tile, where mutant 29 of
the first draw had been proved equivalent and drawn again.

The first runs, on commit 44a5e08 and before groups 2 to 5 of
``fullscale``, caught 27 of 30 and 20 of 20 at the top, and 23 of 30 and 16
of 20 in the tile, below the bar of 26. The table gives their survivors and
what catches them now. All are caught in ``+test=fullscale``.

=====  =====================================================  ==============================================
level  mutant                                                 caught by
=====  =====================================================  ==============================================
top    c of slot B in tile 3, bit 13 stuck at 0               group 2, c above 8,192 on the Onsager rows
top    modulation of layer 14 in bank 0, bit 29 stuck at 1    group 2, QPSK layer 14 at full scale
top    clock gate of gain entry 11 in bank 0 always open      group 2, entry 11 read while the bus holds
                                                              another table's entry 31
tile   gain entry 31 of bank 1 loaded in every cycle          group 3, entry 31 read after group 4's write
tile   gain index from τ in 16 to 31, bit 3 inverted          group 3, τ of 28 on subcarrier 8
tile   gain entry 4 of bank 1 loaded in every cycle           group 5, entry 4 in iteration 1
tile   gain entry 27 of bank 1 written with every field       group 3, entry 27 differs from entry 31
tile   bank select of gain entry 11 in bank 1 stuck at 1      group 3, entry 11 read after group 4's write
tile   bit 4 of c·r_prev (low byte, I) stuck at 0             group 2, rounding tie of row 13
tile   ramp at −768, bit 6 of its clip test stuck at 0        group 2, v = −32,704 on layer 12
=====  =====================================================  ==============================================

Three control mutants of the tile survive in the sign-off command's mutant
check. None of them changes an output of the tile, only the cycles in which
a register bank is clocked, and that check runs the bench without the bound
checkers (and on a flattened copy of the tile, where they would find no unit
to attach to). The load checks of the Assertions section catch all three in
the project's own runs. Each mutant was applied by hand to a copy of the
RTL, and the clean RTL passed every run below. The unit testbenches after
the table see each of them at the outputs of its unit.

=======================================  =================================================  ====================  ============================================
mutant                                   what changes                                       caught by             runs
=======================================  =================================================  ====================  ============================================
91, the residual unit's ``word_valid``   the c·r_prev, o and base stages load in every      ``onsager_load``      all ten Verilator runs fail in the first
inverted                                 cycle but the one after a residual word, so the                          cycle after reset, and so does the
                                         base sum is only one cycle late, and rows end                            four-state reset check
                                         four slices apart at L = 4
95, ``pair_write`` stuck at 1 in the     entry 2's gate opens whenever ``pair_address``     ``entry_load``        all ten four-state runs and the four-state
enable of register-file entry 2          is 1. Without a write that happens only after a                          reset check fail, since ``pair_address`` has
                                         power-up with that value or a reset in the cycle                         no reset and leaves the enable unknown up to
                                         in which pair 1 of slot A is in the read                                 the first z write-back. The ten Verilator
                                         register, and nothing reads entry 2 before the                           runs pass, because they start from zeros and
                                         next z write-back                                                        no reset meets that cycle
96, ``r_next`` stuck at 1 in the         the lane address register loads in every cycle,    ``address_load``      all ten Verilator runs fail in the first
sequencer                                but an R slice and a row-0 Z slice still load it                         cycle after reset, and so does the
                                         before each use                                                          four-state reset check
=======================================  =================================================  ====================  ============================================

Bit 0 of the slicer's first carry-save row stuck at 1 (mutant 29 of the
tile's first draw) was proved equivalent in one sign-off run and left
undecided in others, where it counts as a survivor. The second row is a
carry row whose bit 0 is always 0, so the forced bit never carries into
bits 19 to 8, from which x̂ is taken. Release 1.5's run drew it again, as
mutant 28, left it undecided, and caught 29 of 30. ``make slicer-sum``
(``tests/run_slicer_sum``, in ``make signoff`` and CI) checks one slicer
alone: 22,468 vectors, directed and random, whose sum of clipped ramps
plus the rounding constant 2⁷ and whose slope count the bench computes
from the specification. Every low byte of the total occurs. The target
also runs the bench on a copy with that bit stuck at 1 and fails unless
the copy fails.

Mutants 91, 95 and 96 have unit testbenches of their own, built in the
same way. Each target runs its bench on ``rtl/``, puts the mutant into a
copy of ``rtl/`` with sed, checks that exactly one line changed, runs the
bench on the copy and passes only when the first run passes and the second
fails. A runner fails on a missing file, a time-out or a log without the
bench's verdict. All three mutants leave every output of the tile as it is,
so no bench at the tile's ports can catch them. Mutants 95 and 96 change
an output of their own unit, and mutant 91 changes the residual unit's
outputs only with a timing that the tile never produces. Each bench was
also run once on other faults of its unit, put into copies of ``rtl/`` in
the same way. The verdict lines below are from seed 1 at L = 4, and the
times are those of the whole target, every run included.

=======================  ============================  =================================  ======
target                   runner                        testbench                          time
=======================  ============================  =================================  ======
``make sequencer-unit``  ``tests/run_sequencer_unit``  ``tests/sequencer_unit_tb.sv``     1.0 s
``make regfile-write``   ``tests/run_regfile_write``   ``tests/regfile_write_tb.sv``      1.3 s
``make residual-unit``   ``tests/run_residual_unit``   ``tests/residual_unit_tb.sv``      1.9 s
``make pin-gates``       ``tests/run_pin_gates``       ``tests/pin_gates_tb.sv``          1.1 s
=======================  ============================  =================================  ======

``make sequencer-unit`` drives the sequencer with 48 R and Z passes under
the interface's rules for the pass command and slices: the command one
cycle ahead of the first slice, passes back to back, ⌈16/L⌉ idle cycles
after a Z pass, random command fields outside a command cycle, and resets
of three to five cycles in mid-pass, each followed by a command in the
first cycle after it. In every cycle it compares the stage valids,
``x_load`` and ``x_zero``, the control word at the port and product stages
and every lane address with a model. The model computes the control fields
from e = L·t + l and loads the lane addresses by the lane address row of
the tile register loads table in the interface, so an address must hold in
every other cycle. In 11,460 cycles there are 45,824 lane address checks,
22,364 of them in a cycle after no load. With ``r_next`` stuck at 1 the
registers load in every cycle, and the first idle cycle after an R pass
already shows a changed address. The tile's outputs stay the same, because
a lane port is read only by an R slice at its port stage and by a row-0 Z
slice at its multiply stage, and both find the address that the clean RTL
loads for them. The bench also passes at L = 2 and 3.

::

    rtl/                   SEQUENCER UNIT PASS: 11460 cycles, 48 passes, 45824 lane address checks (22364 after no load), 22630 control words
    r_next stuck at 1      SEQUENCER UNIT FAIL: 11460 cycles, 16868 address, 0 control, 0 valid and 0 x load errors, first: lane 0 address 0, want 28 (held)
    z_init from the        SEQUENCER UNIT FAIL: 11460 cycles, 22292 address, 0 control, 0 valid and 0 x load errors, first: lane 0 address 28, want 0 (loaded)
      multiply stage
    no load for an         SEQUENCER UNIT FAIL: 11460 cycles, 52 address, 0 control, 0 valid and 0 x load errors, first: lane 0 address X, want 16 (loaded)
      R command
    x_zero from last       SEQUENCER UNIT FAIL: 11460 cycles, 0 address, 0 control, 0 valid and 56 x load errors, first: x_load 1 x_zero 1, want 1 0

``make regfile-write`` drives the three write ports of the register file.
It fills every entry through port 2 and through ports 0 and 1, then sets
every pair address against every x address (512 cycles each time) with
both write enables low, with port 2 alone, with ports 0 and 1 alone and
with all three, and runs 4,000 random cycles around a reset of three
cycles. Idle write ports carry random addresses and data. All L + 2 read
ports are compared with the model in every cycle and read the entries in
rotation, so that each entry is read at least once every six cycles at
L = 4. That gives 39,951 reads in 6,678 cycles. When entry 2 takes
``pair_write`` as 1, it is overwritten already during the fill, whenever an
idle pair address is 1. In the tile, ``pair_address`` loads
only with a z write, and it rests at 1 only after a power-up or a reset
that meets the write of pair 1 of slot A. Entry 2 is next read after the
following z write-back of slot A, which rewrites it, so the tile's outputs
stay the same. ``make regfile`` sees this mutant at the outputs as well
(286 read mismatches at L = 4), but that bench binds the checker of
``tb/checks``, and neither bench runs in the sign-off command's mutant
check. The bench also passes at L = 2 and 3.

::

    rtl/                   REGFILE WRITE PASS: 39951 reads in 6678 cycles, 2859 with both write ports idle, every pair and x address with each port idle
    pair_write as 1        REGFILE WRITE FAIL: 669 mismatches in 39951 reads, 6678 cycles, first: fill: lane port 0 address 2 returned 78efcd, entry 2 holds 770d30
      for entry 2
    port 2 wins over       REGFILE WRITE FAIL: 661 mismatches in 39951 reads, 6678 cycles, first: pair and x write: lane port 3 address 1 returned d0abd6, entry 1 holds 0d7766
      ports 0 and 1
    x address without      REGFILE WRITE FAIL: 9778 mismatches in 39951 reads, 6678 cycles, first: fill: lane port 2 address 0 returned 6c617e, entry 0 holds 3d8480
      its slot bit
    pair address without   REGFILE WRITE FAIL: 14494 mismatches in 39951 reads, 6678 cycles, first: fill: lane port 0 address 16 returned 0edf3b, entry 16 holds 6c617e
      its slot bit

``make residual-unit`` drives the residual unit with 40 passes, a quarter
of them Z passes that it must ignore. Each R pass has its own random H,
x̂, y, r_prev and c, with c up to 16,380, the largest that the denoiser can
give. The bench works out r(m) = rs(y·2⁸ − p(m) + o(m), 8, 16) with
o(m) = rs(c·r_prev(m), 4, 32), and o(m) = 0 in iteration 1, for every row.
The residual word is on the port stage only in a slice in which a row
ends, and every input that no stage takes carries random bits. The bench
checks ``rw_valid`` in every cycle and ``rw_addr`` and ``rw_data`` four
cycles after the product stage of the row's last slice. It also resets in
mid-pass for three to five cycles and starts the next pass in the first
cycle after the reset.

In the tile a slice reaches the product stage three cycles after its port
stage. The unit loads y·2⁸ + 2⁷ + o three cycles after it takes the word,
and the row total reads it two cycles after the product stage, so the unit
also works when the products follow the word by two cycles. A third of the
bench's passes are sent that way. With one cycle the clean RTL fails
(2,092 of 2,144 rows wrong with ``--lag 1``). The run checks 2,051 rows in
9,847 cycles, 768 of them with the shorter lag and 789 saturated.

With ``word_valid`` inverted, the c·r_prev, o and base stages load in every
cycle but one, and the row's o reaches the base one cycle late. With the
tile's lag of three the base still holds it one cycle before the total
reads it. Each stage skips exactly the edge at which the clean RTL loads
the new word's values into it and takes them one edge later. Rows end at
least four slices apart, so the next word never arrives inside that
window, and the tile's outputs stay the same. The copy passes all 2,143 rows of ``--lag 3``. With a lag of
two, 376 of the 384 rows after iteration 1 are wrong. In iteration 1 o is
zero, so a late o changes nothing there. The target's copy inverts the
register's input, so that it resets to 0, while the sign-off command
inverts its output, which reads 1 after a reset. A copy with both lines
changed gave the same verdicts at both lags. The bench runs at L = 2 and 4
only. At L = 3 rows cross slices, the bench has no model of the previous
word, and it fails with a line that says so.

::

    rtl/                   RESIDUAL UNIT PASS: 2051 rows in 9847 cycles, 768 with products two cycles behind the word (384 of them after iteration 1), 789 saturated
    word_valid inverted    RESIDUAL UNIT FAIL: 2051 rows checked, 376 r and 0 valid mismatches, first: row 0 of slot 1 (lag 2): rw_addr 64 rw_data a50804cf, want 64 2fbc8000
    same, --lag 3          RESIDUAL UNIT PASS: 2143 rows in 9774 cycles, 0 with products two cycles behind the word (0 of them after iteration 1), 1020 saturated
    no rounding constant   RESIDUAL UNIT FAIL: 2051 rows checked, 743 r and 0 valid mismatches, first: row 7 of slot 1 (lag 3): rw_addr 71 rw_data 3ebf8000, want 71 3ec08000
      in base_re
    row sum not cleared    RESIDUAL UNIT FAIL: 2051 rows checked, 2 r and 0 valid mismatches, first: row 0 of slot 1 (lag 3): rw_addr 64 rw_data xxxxxxxx, want 64 80009fef
      by reset
    o_re not zero in       RESIDUAL UNIT FAIL: 2051 rows checked, 633 r and 0 valid mismatches, first: row 0 of slot 1 (lag 3): rw_addr 64 rw_data 6aa19d87, want 64 c5709d87
      iteration 1
    c of slot A for both   RESIDUAL UNIT FAIL: 2051 rows checked, 322 r and 0 valid mismatches, first: row 0 of slot 1 (lag 3): rw_addr 64 rw_data 800095d5, want 64 80009fef

``make pin-gates`` checks the clock gates of the tile's pin register banks
and of the two register stages on the tile scan chains at the top
(``vaasa_scan_pipe``). Every use of a tile bank waits for the valid bit
registered beside it, and the scan stages carry nothing in functional
operation, so the benches read the banks by their hierarchical names
instead of looking at the outputs. The tile bench drives every input pin
of ``det_tile`` with new random bits in every cycle for 6,000 cycles. It
starts with four cycles of reset and adds resets of three to five cycles at
random points. The valid pins are high with a density that changes from
phase to phase, from never to every cycle, and shift phases of 4 to 43
cycles hold scan_en high. After each edge the command, slice, residual
word, configuration and read address banks must hold the pin values of
that edge when the bank's valid pin (the tile register loads table in the
interface) or scan_en was high, and keep their old value otherwise. The scan
bench runs the pipeline at WIDTH 32 and GROUP 4 for 3,000 cycles with random
``chain_in`` and scan_en phases of 1 to 61 cycles. Both stages and
``chain_out`` must hold while scan_en is low and move one stage at each edge
while it is high. Each bench prints the edges it checked for every bank and
fails when a bank has no load, hold or shift edge. The tile bench also
passes at L = 2 and 3, and both pass with seeds 2 to 4.

The target runs both benches on ``rtl/`` and then on six copies. In five of
them one tile bank's ``always_ff`` is clocked by ``core_clk`` instead of its
gated clock, and in the sixth both pipeline stages are clocked by ``clk``.
A copy must differ from ``rtl/`` in exactly those lines, and its bench must
end with a FAIL verdict, so that a copy that does not build is not counted
as caught. On the RTL before the gates were added (b95703a) the tile bench
fails on every bank, and the scan bench does not build, because that
``vaasa_scan_pipe`` has neither scan_en nor GROUP. The runner reports both as
FAIL. The last five copies below are other faults, made once in the same
way and not part of the target.

::

    rtl/                   PIN GATES TILE PASS: 6000 cycles, load/hold/shift edges per bank: command 3276/2525/199, slice 3322/2478/199, residual word 3322/2478/199, configuration 3295/2506/199, read address 3266/2533/199
                           PIN GATES SCAN PASS: 3000 cycles, shift/hold edges near_source_q 1308/1684, near_sink_q 1307/1684
    command on core_clk    PIN GATES TILE FAIL: 6000 cycles, errors per bank: command 2429, slice 0, residual word 0, configuration 0, read address 0, first: command bank e after a hold edge, want 1c
    slice on core_clk      PIN GATES TILE FAIL: 6000 cycles, errors per bank: command 0, slice 2478, residual word 0, configuration 0, read address 0, first: slice bank ca8097acd6da095669e0d76e after a hold edge, want c95aebb311b4f5056d96436f
    residual word on       PIN GATES TILE FAIL: 6000 cycles, errors per bank: command 0, slice 0, residual word 2478, configuration 0, read address 0, first: residual word bank 966b45c224bc2fcb after a hold edge, want fd05870df1643e1f
      core_clk
    configuration on       PIN GATES TILE FAIL: 6000 cycles, errors per bank: command 0, slice 0, residual word 0, configuration 2506, read address 0, first: configuration bank 78a0828ac1 after a hold edge, want 30396ec173
      core_clk
    read address on        PIN GATES TILE FAIL: 6000 cycles, errors per bank: command 0, slice 0, residual word 0, configuration 0, read address 2456, first: read address bank 11 after a hold edge, want a
      core_clk
    scan stages on clk     PIN GATES SCAN FAIL: 3000 cycles, 1684 near_source_q and 1743 near_sink_q errors, first: near_source_q 303b8f60 after a hold edge, want b6578562
    b95703a                PIN GATES TILE FAIL: 6000 cycles, errors per bank: command 2429, slice 2478, residual word 2478, configuration 2506, read address 2456, first: command bank e after a hold edge, want 1c
                           tests/pin_gates_tb.sv:351: error: vaasa_scan_pipe has no parameter GROUP
    slice gate without     PIN GATES TILE FAIL: 6000 cycles, errors per bank: command 0, slice 81, residual word 0, configuration 0, read address 0, first: slice bank 8018e8d83d776d79cbdc87b5 after a shift edge, want 37b961c96b89cd2917b443df
      scan_en
    configuration gate     PIN GATES TILE FAIL: 6000 cycles, errors per bank: command 0, slice 0, residual word 0, configuration 3110, read address 0, first: configuration bank Xxxxxxxxxx after a load edge, want 7b97e94876
      opened by hb_valid
    read address from      PIN GATES TILE FAIL: 6000 cycles, errors per bank: command 0, slice 0, residual word 0, configuration 0, read address 5842, first: read address bank 18 after a load edge, want b
      cfg_addr
    sink gate of the last  PIN GATES SCAN FAIL: 3000 cycles, 0 near_source_q and 1643 near_sink_q errors, first: near_sink_q b525b833 after a hold edge, want 4525b833
      group always open
    sink stage from        PIN GATES SCAN FAIL: 3000 cycles, 0 near_source_q and 2991 near_sink_q errors, first: near_sink_q 61d67e1 after a shift edge, want bbca2026
      chain_in

The two points that coverage misses serve L = 3 only: the clamp of the last
entry in the scheduler (``vaasa_scheduler.sv``, the ``if`` in
``last_entry``), which no slice reaches at L = 4 because 4t + 3 is at most
1,023, and the straddle select of the tile sequencer, since no slice holds
two rows at L = 4. Both bars are met without excluding them.

Release 1.4 τ floor
-------------------

The testbench and the RTL are frozen at release 1.3, so we verify the τ
floor on a patched copy. ``make eco-sources`` applies the patches in
``eco/`` to a copy of the RTL and the model in ``build/vaasa_det_eco/src``
and regenerates every case from the patched model into
``build/vaasa_det_eco/cases``. The committed cases stay release 1.3's. The
regenerated cases differ from them in exactly 256 words, group 0 of
midreset, whose τ₅ is 0. The sign-off configuration ``vaasa_det_eco``
points the frozen bench at that folder with ``+case_dir``.

=====================  ===========================================================
target                 runs
=====================  ===========================================================
``make eco-bench``     every bench run on the patched RTL and the new cases
``make eco-midreset``  the five midreset runs on release 1.3's RTL against the new
                       cases, which must fail on exactly the 256 changed words
                       (``eco/check_midreset``), then on the patched RTL, which
                       must pass
``make eco-floor``     ``tests/run_collect_floor``, a unit bench of the patched
                       collector with eight modelled tiles
``make eco-xcheck``    the four-state reset check on the patched RTL
=====================  ===========================================================

The frozen bench alone sees the floor only in midreset, and its other cases
set τ bits 9, 10, 12 and 13 among those that feed the floor's NOR. The unit
bench closes that gap. It sends 1,024 words with τ = 0, τ = 1, every
single-bit τ and random values, under four patterns of soft_ready, and
checks every field of every word, the word order and the count. It fails on
release 1.3's collector and on a copy whose NOR leaves out bit 14.
