Release 1.6
===========

Release 1.6 builds both levels to published clock insertion budgets
(``clock.rst``) and gives the tile's pin register banks and the top's scan
pipeline stages clock gates of their own (``gates.rst``). The tile, the top
and the τ floor ECO were laid out again from synthesis.

First run
---------

The first ``make signoff`` ran on a clean clone of commit 5dd793f, with
``build/`` an empty folder, on the four-thread setting::

    PASS  build-det_tile  156 s
    PASS  signoff-det_tile  1561 s  SIGNOFF OPEN
    PASS  build-vaasa_det  104 s
    FAIL  signoff-vaasa_det  3129 s  SIGNOFF FAIL
    PASS  build-vaasa_det_eco  41 s

The tile passed 27 checks and its ``goals`` check was open on the listed
power goal, 13.986 mW against 13.27 mW. The top passed 28 checks, had
``levels`` open for the tile's goal, and failed ``record`` on one figure::

    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 274.12, recorded as 280.72 (within 5.61)

The top's power row in ``signoff.csv`` was still the one that release 1.4's
whole run had written. Release 1.5's run read 275.88 mW and passed within
2%, and the gates and the new tile took 1.76 mW more off. The partial
record runs before this run renewed every row but power. The run was
stopped during the ECO's sign-off. ``signoff run ... --only power
--record`` on its layouts then wrote 274.12 mW for the top and for the ECO
(commit aa4bcdb). A first try of the ECO's row in another checkout, which
held no sign-off report of the tile, counted the tiles at their Liberty's
figure, none, and wrote 162.23 mW, so it was not used.

A second run on a clean clone of aa4bcdb followed.
