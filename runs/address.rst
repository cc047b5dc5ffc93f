Address registers for every lane port
=====================================

In release 1.1 the tile's lane read ports at L = 2 and 4 shared one address
register in the sequencer (``g_shared_address``), and the lane number was
wired into the low bits of each port's address. The trees behind the ports
select among all 32 entries, because synthesis keeps the register file
sealed, but at L = 4 no functional run and no scan load could select three
quarters of each lane tree's legs. The block is full scan, so under
stuck-at test those legs and their mux stages were untestable in all eight
tiles. On release 1.1's tile netlist no scan load can put address 4 on lane
port 1: bits 1:0 of that port's address are tied to 01, so a capture into
lane 1's operand register always returns an entry {x, 01}.

RTL and synthesis
-----------------

Each lane port now has a 5-bit address register of its own at every L
(``lane_address`` in ``tile_sequencer``), on a scan chain like every other
flop, and the read still takes one cycle from that register to the lane
operand register. The sequencer loads lane l's register with the address
that it gave before, {slot, row, l} at L = 4, so the schedule, the tile's
ports and the H broadcast's four cycles are unchanged. ``lane_reach`` and
``lane_read`` stay. The denoiser's port (``read_address`` in the denoiser)
and the drain port (``read_address_q`` at the pins) already had registers
of their own.

=========================  ===========  ===========
synthesized cells          release 1.1  release 1.2
=========================  ===========  ===========
register file              4,105        4,167
sequencer flops            126          143
tile flops                 6,146        6,163
tile                       30,620       30,860
=========================  ===========  ===========

The register file still needs its seal. A synthesis of the new RTL without
it kept all 20 address flops, since it drops no register, but the register
file came out at 1,732 cells, one more than release 1.0's 8-to-1 trees.
The flops whose loads are constant still let synthesis simplify the logic
that they feed. Lane 0's two low bits, for example, load the same constant
from one D net, so they always hold equal values, and the tree needs only
the entries that such addresses reach. We did not trace which of its steps
cuts the trees. With the seal no value crosses the register file's ports,
and its six trees stay whole.

``tests/run_rtl_equiv 80385f4`` proves the new RTL of both levels equal to
release 1.1's netlists at their ports: the tile with different netlists,
the top with identical ones. The check compares with registers free, so
the renamed address registers needed no map.

Function and test
-----------------

Every bench run passes unchanged on the RTL and on the synthesized and
final netlists (sign-off's bench and gatesim checks in the release run
below). Coverage and mutants are as at release 1.1: tile 100% of lines and
99.07% of branches, 30 of 30 mutants and 17 of 20 control mutants, with
the same three survivors (91, 95 and 96), and none new.

The new check is ``tests/run_scan_capture`` (the verification plan, Scan
capture), a step of ``make signoff`` beside the scan shift and of CI. On
release 1.1's routed tile it failed, with all 192 lane reads outside the
lanes' layers missed and the 64 inside them correct::

    MISS pattern 17 lane 1 address 4 (outside own class): seen d17f64, the value of entry 5; entry 4 holds e8c2d2
    FAIL  scan capture: 64 patterns, 192 lane reads outside own class (192 missed), 64 inside (0 missed), 0 unknown bits, simulator exit 0 after 9 s

In the release 1.2 run every lane port loaded every entry::

    PASS  scan capture: 64 patterns, 192 lane reads outside own class (0 missed), 64 inside (0 missed), 0 unknown bits, 8 s

Tile layout
-----------

The outline and the placement settings are release 1.1's. The 17 new
flops and their clock and scan wiring fit at 64.4% utilization after
routing (64.2% before). We left the address registers to global placement,
which follows their nets. ``scripts/fanout_distance`` on the routed tile
finds all 20 at the register file's west edge, 1.0 to 6.5 µm (median
2.6 µm) from the centre of the gates that each drives first, and 183 of
those 205 gates are register-file cells (figures of the script as
corrected at release 1.3, which follows repair buffers; it first gave 0.9
to 6.5 µm and 160 of 177), the first stages of the trees
that the register selects. At global route, by the router's own figures
and by ``make congestion-det_tile`` (``runs/det_tile_congestion.png``):

==========================================  ===========  ===========
tile at global route                        release 1.1  release 1.2
==========================================  ===========  ===========
first-route overflow (tracks)               177          105
router's tightest area                      102%         108%
die above 100% (router)                     0.1%         0.1%
route-guide usage over the register file    55.4%        56.6%
worst gcell over the register file          109%         111%
register-file gcells over 100%              11 of 2,657  17 of 2,682
routed wire                                 159.5 mm     161.6 mm
==========================================  ===========  ===========

The change is within the spread that release 1.1's placement trials showed
(``runs/regfile.rst``), and the tile routed with no violation.

The tile's setup slack at sign-off fell from +31.7 to +26.8 ps. Its worst
path is not near the change: it runs inside lane 0's multiplier, from the
operand register ``v[9]`` to ``re_high_b[18]``, whose capture clock now
comes through another leaf and arrives 34 ps before the launch clock. The
clock tree has 518 buffers in place of 442, most of them leaf buffers of
the gated nets, which moved with the placement. The tile's clock power
rose from 2.71 to 2.83 mW.

Top layout and hold
-------------------

The top's RTL and its flow settings did not change, but its layout follows
the tile's new views. Its first build missed hold after detailed routing:
the flow's final report read func FF hold −7.6 ps on 17 observation-port
registers (``u_parser.in_data_q``) and shift FF −0.6 ps, although the
global-route stage had reported its worst fast hold at +2.8 ps::

    Startpoint: obs_data[17] (input port clocked by core_clk)
    Endpoint: u_parser.in_data_q[17]$_DFF_P_
       234.2  clock network delay (propagated), the mean arrival
       276.8  data arrival time, after four hold buffers
       270.3  clock network delay (propagated), the register
        -7.6  slack (VIOLATED)

Those registers' clock arrives 36 ps after the mean arrival from which the
observation inputs' budget counts, so every path into them is padded by
hold buffers. The global-route stage judged them in its own session, after
incremental routing; the same database read again in a fresh session
gave −10.2 ps on this path, so that stage's report had been optimistic by
at least 13 ps there. We did not find why the two sessions differ. The top's route stage now
repairs hold on the extracted wires after detailed routing, in func and in
shift, up to a margin of 5 ps, on the ends below that margin only. It added
21 hold buffers in func and none in shift, and the flow's final report then
read func FF hold +5.3 ps and shift FF +7.3 ps. In shift, where scan_en is
free, the repair also found 1,032 pins at or over its own slew and load
limits and buffered 55 nets. We did not list those pins. A first try that
padded every end under the margin, as the repair does by default, added
1,592 buffers for about the same hold and was not kept.

Closure
-------

Both levels closed at sign-off in the release run (``runs/release-1.2.rst``).
The top's setup margin and flat timing both rose: +9.1 to +9.9 ps at the
top and +5.6 to +7.8 ps flat. The top's worst setup path is still an
observation input into ``u_parser.in_data_q``, the registers that the
routed repair padded for hold. The tile lost 4.9 ps of setup, on a
multiplier path explained above.

==============================================  ===================  ===================
figure                                          release 1.1          release 1.2
==============================================  ===================  ===================
tile cells, synthesized and placed              30,620 and 36,050    30,860 and 36,256
tile flops                                      6,146                6,163
block cells, synthesized and placed             253,215 and 306,879  255,137 and 308,849
tile scan chains                                1,536 and 1,537      1,540 and 1,541
top scan chains through the tiles               1,540 and 1,541      1,544 and 1,545
tile utilization after routing                  64.2%                64.4%
usage over the register file, all and worst     55.4%, 109%          56.6%, 111%
tile setup and hold                             +31.7 ps, +9.5 ps    +26.8 ps, +8.4 ps
top setup and hold                              +9.1 ps, +4.0 ps     +9.9 ps, +6.1 ps
flat timing setup and hold                      +5.6 ps, +4.8 ps     +7.8 ps, +7.3 ps
hold buffers at the top                         1,562                1,829
power, tile and block                           14.55 mW, 278.95 mW  14.75 mW, 280.68 mW
static IR drop, tile and top (worst rail)       0.18%, 1.36%         0.18%, 1.36%
==============================================  ===================  ===================

Release 1.1's figures are from its sign-off run (commit 61d27af), release
1.2's from the release run (commit f0224b0). Block cells are eight tiles
and the top, synthesized and placed.

Not checked: the scan capture run is at L = 4 only, and it does not test
how the sequencer loads the address registers, which only the bench and
``lane_reach`` exercise. No ATPG was run, so the block's stuck-at coverage
is not measured. Of the top's 267 more hold buffers, 21 come from the
routed repair and the rest from the tree and global-route repairs with the
new tile views; we did not trace them one by one.
