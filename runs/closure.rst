Closure of both levels
======================

After the RTL freeze the tile had signed off and the top had passed every
check of a whole run but one, with flat timing 5.4 ps short on one input
path and the flow's own extraction 0.8 ps short where sign-off read
+1.7 ps. These runs took the remaining margins and the hold buffers at the
top to their causes. The tile's RTL lost only its assertion flops, its
synthesized netlist is unchanged (``tests/run_rtl_equiv 44a8e9f``), and so
its layout, views and sign-off figures (+27.7 ps setup, +6.9 ps hold) stand.
Slacks are in ps, at the slow corner for setup and the fast corner for hold
unless a row says otherwise.

Setup on the channel input
--------------------------

The path that flat timing failed ends at the clock gate of the channel
input's ready logic (``u_hfeed.u_chan.u_ready_gate``), not at a register.
``chan_valid`` passes nine cells of the word counter's compare on its way to
the gate's enable. The gate is clocked at the top of its own branch, 80 ps
before the reference register from which the port budget counts, so of the
425 ps that the budget leaves inside the block about 345 ps remain, less
the gate's 52 ps of setup. In one layout hold repair also put three buffers
(70 ps) on the port net ahead of the split to the gate, because the
registers on the same net needed hold padding::

    284.0  725.9 ^ input external delay
      1.3  727.2 ^ chan_valid (in)
     25.6  752.8 ^ hold13658/Y (BUFx4_ASAP7_75t_L)
     19.2  772.0 ^ hold8733/Y (BUFx2_ASAP7_75t_L)
     25.0  797.1 ^ hold8734/Y (BUFx4_ASAP7_75t_L)

Two changes address this. Setup repair now keeps 10 ps in hand and runs a
second time after hold repair, without taking buffers out, so a hold buffer
that eats into the margin is sized or worked around. And far fewer port
inputs need hold padding at all, as the next section shows. The RTL was not
changed.

Extraction and the flat reference
---------------------------------

``scripts/extraction_gap.tcl`` times the same routed top twice in one
timer, once with the flow's SPEF and once with sign-off's, and compares the
200 worst endpoints of each kind. On the release layout it gave::

    extraction_gap slow max: 190 endpoints, signoff minus flow from -0.5 to +14.1 ps, median +1.4 ps
    extraction_gap slow min: 153 endpoints, signoff minus flow from -2.7 to +1.7 ps, median -0.4 ps
    extraction_gap fast max: 190 endpoints, signoff minus flow from -1.3 to +5.3 ps, median +1.5 ps
    extraction_gap fast min: 178 endpoints, signoff minus flow from -2.0 to +1.0 ps, median -0.4 ps

On the first layout with the new taps the hold side reached -3.1 ps and the
setup side -2.4 ps. Sign-off's extraction gives every via its cut
resistance, where the kit's technology LEF gives none, which lengthens most
wires a little. The flow reads setup slightly worse and hold slightly
better than sign-off does. The flat run counts the tiles' registers into the
mean clock arrival, which moves the port reference later. On layout D that
cost 7.1 ps on the channel input (+1.7 on the top alone, −5.4 flat), and on
the release layout 6.0 ps (+16.8 in the flow, +10.8 flat). Between the
global routes and the detailed routes hold lost up to 4 ps.

The margins follow from these figures: hold repair aims at 8 ps (4 ps of
routing and 3.1 ps of extraction), and setup repair at 10 ps (7.1 ps of
flat shift and 2.4 ps of extraction). After global routing, hold repair
mends only the ends under the margin. Padding every end anew, as before,
moved thousands of ends by a picosecond or two and cost 2,518 buffers on
one run for 60 ends that missed.

Hold buffers at the top
-----------------------

A census of the hold buffers by the pin at the end of each buffer chain
(``make hold-census``, ``scripts/hold_census.tcl``) gave:

=============================  ========  =======
padded pin                     layout D  release
=============================  ========  =======
SRAM inputs                    4,663     0
register D                     2,431     1,114
register SI (scan chains)      2,103     387
register SE                    0         0
other logic inputs             1,517     15
output ports                   0         66
pins of more than one kind     n/a       11
total                          10,714    1,593
=============================  ========  =======

The release column is the committed script's output on the release layout.
Layout D's column came from an earlier version of the census that was not
committed and no longer exists. On the release layout that version gave the
same counts except for 26 buffers, which it split as 22 before logic and 4
before SE pins, where the committed script finds 15 before logic and 11 on
chains whose ends are of more than one kind.

The SRAM inputs carry 50 ps of hold at every corner. The SRAMs had been
clocked from the net before the nearest register's leaf buffer, which put
them up to 110 ps after the registers that feed them, since those sit
behind clock gates. Each SRAM now hangs on the tree net whose arrival lies
about 100 ps (slow corner) ahead of its earliest source register. The net
is picked from an estimate and then again from the measured arrival, up to
three times, and on the release layout the achieved lead came out between 69
and 147 ps. The lead
also gives the read path the same time, and the write path keeps several
hundred ps of setup. A smaller target (80 ps) gave more buffers (1,960
against 1,807 on the same netlist), because the read paths of the register
files then needed padding at the slow corner, where the SRAM's clock to
output time does not scale. Placing the SRAM's buffer at the tap instead of
at the SRAM also gave more (2,549).

The scan chains hopped between flops behind different clock gates, whose
skew each hop had to cover. Within each 10 um column a chain now visits the
flops of one gate in turn, which cut the SI padding to a fifth.

What remains are mostly the port inputs: of the 1,114 buffers in front of
D pins on the release layout, 698 serve a pin whose worst hold path (FF,
func, the flow's parasitics) starts at an input port, and of the 478 padded
D pins 165 have such a path. Their budgets count from the mean
arrival, and with 5% derates on each side of a tree whose mean arrival is
232 ps at FF and 377 ps at SS, the late launch and the early capture part
by about 23 ps at FF and 38 ps at SS, which a minimum input delay of 0
leaves to the data path. Putting the port registers on shorter branches
would give that back, but the port skew limit of 35.45 ps about the mean
bounds how far they may move: in func mode at SS the 268 port registers lie
within 17.6 ps of the mean, so at most about 18 ps more could be won, and
each picosecond comes out of the input paths' setup. This was not tried. A
shorter tree would also cut this cost, but the top's registers must meet
the tiles' internal insertion of about 180 ps (SS) behind their clock pins,
which the top's tree reaches at about 230 ps.

==========================  ==============  ==============
figure                      layout D        release
==========================  ==============  ==============
hold buffers                10,714          1,593
clock tree buffers          388 + 18 SRAM   410 + 18 SRAM
placed cells at the top     27,843          18,755
power, block (TT)           278.8 mW        278.6 mW
power, top's cells (TT)     9.7 mW          9.5 mW
setup, sign-off             +1.7            +21.6
hold, sign-off              +6.0            +6.2
setup, flat                 −5.4            +10.8
hold, flat                  +5.8            +6.3
==========================  ==============  ==============

The block's power is almost all in the SRAMs and the tiles (269.2 mW of
macros). The top's own cells (clock, sequential and combinational) fell
from 9.7 to 9.5 mW: the combinational part lost 0.5 mW with the hold
buffers, and the clock part gained 0.3 mW with 22 more tree buffers. Layout
D's figures are from its whole run and its run with ``--record``; the
release figures are from the runs that recorded them
(``build/so-top-rec1``, commit e6d5a19's ``runs/signoff.csv``), and the
whole ``make signoff`` runs on clean checkouts of a32c415 and of the
release commit read the same (``runs/release-1.0.rst``), on the same layout.

Repair on the global routes also adds buffers that no limit of the
specification asks for: the router's cures against crosstalk on nets into
the hardened tiles and on wires over them (4,657 on one run, 4,726 on the
release layout, with 2,844 cells resized). A setting of the router turns
them off (``tools/logs.rst``). On a trial build of the release netlist with
it, repair on the global routes inserted 11 buffers, the routed top held
12,369 instances in place of 18,781, and the flow read +13.8 ps of setup
and −1.5 ps of hold where it reads +16.8 and +6.3 ps. The release keeps the
cures: sign-off does not analyse crosstalk, and nothing else guards the
long top-level wires that cross the tiles.

Other findings
--------------

- The power of the tiles at the top: the run with ``--record`` on layout D
  read 162.9 mW because ``levels`` was open and the tiles' power was left
  out. The release run's power check states that each det_tile counts with
  the 14.49 mW of its own run.
- ``make signoff`` stopped at the first failing command. It now runs every
  step, prints one line each with its time and verdict, and fails at the
  end if any step failed.
- The assertions moved from the RTL into bound checkers (``tb/checks``),
  and new load checks catch mutants 91 and 96 in every bench run and 95 in
  the four-state runs. The sign-off command's mutant runs use neither, so
  its figure for the tile stays at 17 of 20 in control logic. The
  verification plan gives the details.
- The specification states what each lane read port of the register file
  reaches at L = 2, 3 and 4, and why.

Not checked
-----------

- The extraction gap was measured on the 200 worst endpoints of each kind,
  not on every endpoint.
- The census classifies by name and cell: hold buffers are the instances
  named ``hold<N>``, and chains are followed through cells named ``BUFx*``
  and ``HB*``. A hold buffer that repair named otherwise is not counted.
