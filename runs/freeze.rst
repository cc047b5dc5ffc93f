RTL freeze
==========

The RTL is frozen at commit 9f58e34. From here an RTL change needs a reason
from a report, a review or a failing test, written in its commit.

At freeze the testbench passed all ten runs on the RTL and on both levels'
synthesized and final netlists, coverage and mutants passed at both levels,
and both levels were routed with no router violation.

Frozen latencies
----------------

======================  =========  ====================================================
path                    cycles     from, to
======================  =========  ====================================================
register-file read      1          address register to lane operand register
H broadcast             4          H macro address register (edge 0) to every tile's
                                   lane operand register (edge 4), with the residual
                                   macros' read data on the same count
======================  =========  ====================================================

Both are checked by assertions (``tile_lane``, ``tile_register_file`` and
``vaasa_hbcast``), which stood in the RTL at the freeze and are now bound
checkers in ``tb/checks``, evaluated by every run of ``tests/run_bench``.

Outlines
--------

==========  ====================  ====================  ==============================
level       die (µm)              core (µm)             utilization
==========  ====================  ====================  ==============================
det_tile    112.32 × 79.92        110.16 × 77.76        63.1% after routing
vaasa_det   495.28 × 246.84       493.07 × 244.62       tiles and macros in two rows
                                                        and the spine, 12 µm channels
==========  ====================  ====================  ==============================

The tile's figures are from the sign-off rerun ``so-tile-rerun`` on commit
9f58e34, and the top's from ``make check-vaasa_det`` on the same commit.

Change after the freeze
-----------------------

Release 1.1 changes the RTL once after the freeze, at commit 30e14fd: the
register file's lane read ports select among all 32 entries at every L, as
the architecture fixes them, where release 1.0 had narrowed them at L = 2
and 4 (``runs/regfile.rst``). The read still takes one cycle from the
address register to the lane operand register, and the H broadcast four
cycles. ``tests/run_rtl_equiv 9800005`` proves the new RTL of both levels
equal at their ports to release 1.0's netlists.
