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
                                                 ``soft_ready`` high                              from the third group on, at most 4,300 cycles    3 and 7
                                                                                                  at L = 4, printed as ``FIGURE group_cycles``
``+test=backpressure +case=workload +seed=1``    ``soft_ready`` low in random stretches, with a   the tag and τ of every word, against a case      finding 5
                                                 stall of 2,500 to 6,000 cycles inside slot B of  whose tag changes at every group
                                                 every even group and just before the last word
                                                 of every odd group
``+test=gaps +case=workload +seed=1``            random gaps on both inputs and ``soft_ready``;   observation packets 0 and 1 are taken while no   findings 1 and
                                                 the channel stream starts only after             channel word has been sent                       13
                                                 observation packets 0 and 1 are in and the
                                                 observation stream has stalled; both streams
                                                 stop before group 3 until group 2 is out, then
                                                 5,000 idle cycles
``+test=config +case=config``                    configuration packets before, between and                                                         findings 6 and
                                                 after observation packets, partial updates                                                        15
``+test=fullscale +case=fullscale``              full-scale H and y, then extreme random values                                                    finding 7
``+test=malformed +case=malformed``              unknown types, wrong lengths, reserved and
                                                 spare bits set
``+test=reset_mid +case=workload +seed=1``       a reset of minimum length while group 0 or 1     words before the reset against the case's        findings 8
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

The lanes case is run by ``tests/run_lanes`` with the RTL built at two and
three lanes (``+define+VAASA_LANES=2`` and ``3``), with the plain stimulus of
``+test=lanes``. The results do not depend on the lane count, so the same
expected words apply. This covers finding 4.

The macro models in ``sim/models`` return unknown read data where the real
macro gives no defined value, as on a read of a residual word in the cycle
in which it is written (finding 16). In the four-state run such data would reach
the soft words and fail the comparison.

Running
-------

``tests/run_bench`` builds the bench in Verilator as the sign-off command does
and runs the list above, printing one line a run with its time and closing
with the count of passed and failed runs. With ``--four-state`` it runs the
same list in the four-state simulator named in ``tools/tools.mk``, where the
registers start unknown, which is the run for the check that no port output
is unknown after reset. ``--only NAME`` selects runs by part of their name,
and ``--case-dir DIR`` reads the cases from another folder. Logs go to
``build/bench``.

All runs together must stay under 40 seconds in Verilator, because the
sign-off command repeats them for the netlists and for every mutant.
