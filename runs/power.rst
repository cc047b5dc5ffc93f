Tile power recovery (release 1.5)
=================================

The tile's power on the workload is sign-off's ``power_mw`` for det_tile:
the locked bench's workload run on the routed netlist with extracted
parasitics, at the typical corner, at the signed-off period. Release 1.4
reads 14.752 mW; release 1.5 aims for at most 13.27 mW, 10% less, by
implementation alone (the architecture, section "Release 1.5: tile power
recovery").

Every figure on this page comes from ``make power-det_tile``, which runs
``signoff run signoff/det_tile.toml --only power`` on the routed tile in a
folder of its own and sums the per-instance table by unit with
``scripts/power_breakdown``. The workload is the same in every run.

Breakdown of release 1.4
------------------------

Run: the tile rebuilt from commit 7eba182 (release 1.4's tile; its DEF MD5
fc01b446… equals the release run's), power check in
``build/power/base``, 600 s. The table is ``power/breakdown-1.4.rst``,
written by the script; its figures in mW:

===================================  ======  ======  =========  =========
unit                                 cells   total   share      registers
===================================  ======  ======  =========  =========
lane 0 / 1 / 2 / 3                   9,226   6.022   40.8%      3.077
accumulators                         4,093   2.059   14.0%      1.460
clock-tree buffers                   518     2.681   18.2%      0
repair buffers                       1,426   0.950   6.4%       0
residual                             2,851   0.690   4.7%       0.391
logic rebuilt by repair              2,492   0.597   4.0%       0
tile level: port registers and glue  546     0.562   3.8%       0.503
hold buffers                         2,249   0.319   2.2%       0
sequencer                            368     0.261   1.8%       0.242
register file                        4,122   0.192   1.3%       0.013
clock gates                          164     0.147   1.0%       0
port buffers                         312     0.118   0.8%       0
slicer                               4,315   0.093   0.6%       0.053
denoiser                             1,839   0.054   0.4%       0.045
configuration                        1,486   0.005   0.0%       0.004
scan-enable tree                     249     0.001   0.0%       0
===================================  ======  ======  =========  =========

Sign-off's own split: internal 8.832, switching 5.838, leakage 0.081,
clock 2.828, sequential 5.788, combinational 6.136 mW.

The three largest parts, and the lever that reaches each:

1. **The clock-tree buffers, 2.681 mW in 518 cells** (204 BUFx12f, 243
   BUFx6f, 70 BUFx8, 1 BUFx4). 75 of them form the ungated tree to the 246
   ungated registers and the 164 clock gates (1.084 mW); 351 are leaf
   buffers behind the gates that open in most cycles (lanes, residual,
   denoiser, accumulators: 1.595 mW); the 92 under the register-file entry
   gates draw 0.002 mW, since those gates seldom open. Lever: the clock
   tree (fewer and smaller leaf buffers, clock wires on low-capacitance
   layers).
2. **The accumulators, 2.059 mW**, of which 1.460 mW is in their 1,024
   registers behind the ring gate, which opens in most cycles. The
   registers' clock pins and their data are fixed by the RTL. Lever: the
   clock tree reaches the ring gate's 47 leaf buffers (0.326 mW); sizing
   reaches the adders' cells.
3. **The lanes, 1.475 to 1.547 mW each**, half in their registers and half
   in the multipliers and their operand wires (0.52 to 0.58 mW of switching
   each). Levers: sizing after routing for the logic, and placement of the
   operand nets for their wires.

Next come the repair buffers (0.950 mW, of which 0.782 mW is switching of
the long wires that they drive) and the logic rebuilt by repair (0.597 mW),
which the sizing lever reaches; leakage (0.081 mW at the typical corner) is
too small for a threshold swap to matter.
