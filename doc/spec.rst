Vaasa-DET specification
=======================

Vaasa-DET detects the 16 layers of an uplink subcarrier from its 64 antenna
observations by approximate message passing (AMP). It takes one channel
matrix H for a group of 16 subcarriers, the 16 observation vectors y of the
group and the group's configuration, runs four AMP iterations on every
subcarrier and returns 256 soft words, one for each subcarrier and layer.

The block is the top level ``vaasa_det`` with eight instances of one tile,
``det_tile``. Each tile works on two subcarriers (slots A and B) at a time,
so the eight tiles carry the 16 subcarriers of a group in lockstep, on one
broadcast of H. The ports, packet formats and tile pins are in the Vaasa-DET
interface description. This document gives the arithmetic, the schedule, the
storage and the resets exactly enough to build a bit-exact model from.

Algorithm
---------

For every subcarrier, with x̂₀ = 0 and c₀·r₀ = 0, iteration i = 1 to 4 is::

    r_i  = y − H·x̂_{i−1} + c_{i−1}·r_{i−1}
    z_i  = x̂_{i−1} + Hᴴ·r_i
    x̂_i  = η(z_i; τ_i)
    c_i  = mean slope of η over the 32 real dimensions / 4
    τ_{i+1} = σ² + c_i·τ_i

τ₁ is the initial τ of the group's configuration. The soft word of layer k
carries x̂₄(k) and, from release 1.4, max(τ₅, 1) (see Output).

Number formats
--------------

All values are two's complement unless marked unsigned. A complex value is
stored as its real part (I) in the upper half and its imaginary part (Q) in
the lower half.

========  =====  ==============  ===============================
value     bits   LSB             note
========  =====  ==============  ===============================
H         12+12  2⁻¹¹            range [−1, 1)
x̂, z      12+12  2⁻⁷             QAM levels are odd integers
y, r      16+16  2⁻¹⁰
σ², τ     16     1               unsigned
c         16     2⁻¹²            unsigned
gain g    12     2⁻⁸             unsigned
tag       8      –               passed through
========  =====  ==============  ===============================

Narrowing
~~~~~~~~~

Every narrowing by s bits to w bits is ``rs(x, s, w)``: add 2^(s−1), shift
right arithmetically by s, then saturate to the w-bit range (signed or
unsigned as the target). Ties therefore round towards +∞. For example
rs(−3, 1, 4) = −1 and rs(3, 1, 4) = 2.

Accumulators are 32 bits wide. An add that saturates is written
``sat32(a + b)``, which clamps to [−2³¹, 2³¹ − 1].

Residual (R pass)
~~~~~~~~~~~~~~~~~

For row m (antenna) of a subcarrier, with products exact::

    p(m)     = Σ_k H(m,k)·x̂(k)                    LSB 2⁻¹⁸, per component
    o(m)     = rs(c·r_prev(m), 4, 32)              LSB 2⁻¹⁸, per component
    r(m)     = rs(y(m)·2⁸ − p(m) + o(m), 8, 16)    per component

where the complex product is (a+jb)(u+jv) = (au − bv) + j(av + bu). The sum
in r(m) cannot leave 32 bits, so its order does not matter. In iteration 1,
x̂ = 0 and o(m) = 0, so r(m) = y(m) exactly.

Z pass
~~~~~~

For layer k, the accumulator of each component starts from x̂(k)·2¹⁴ (zero
in iteration 1) and adds the 64 products in row order, saturating at every
add::

    a_k ← x̂(k)·2¹⁴
    for m = 0 … 63:   a_k ← sat32(a_k + conj(H(m,k))·r(m))    LSB 2⁻²¹
    z(k) = rs(a_k, 14, 12)                                       per component

with conj(H)·r = (H_I·r_I + H_Q·r_Q) + j(H_I·r_Q − H_Q·r_I).
The saturation is needed because 64 products of full-scale H and r reach
2³³ (case: H = −2048 − 2048j and r = −32768 − 32768j on every row).

Denoiser
~~~~~~~~

The denoiser works on each real dimension u (the I or the Q part of z(k))
of a layer with modulation code q (QPSK 0, 16-QAM 1, 64-QAM 2, 256-QAM 3).
A dimension has P = 2^(q+1) levels (±1, ±3, … ±(P−1)), and the P − 1
decision thresholds are t_j = 256·j for j = −(P/2 − 1) … (P/2 − 1), in the
LSB of z (2⁻⁷, so 256 is the value 2). With the gain g of the slot's
current τ::

    v_j   = g·(u − t_j)                            LSB 2⁻¹⁵
    ramp_j = min(max(v_j, −2¹⁵), 2¹⁵)               a ramp clipped to ±1
    x̂     = rs(Σ_j ramp_j, 8, 12)
    n     = number of j with −2¹⁵ < v_j < 2¹⁵       ramps on their slope
    slope = g·n                                     LSB 2⁻⁸

A hard slicer is the limit of large g. For example a 16-QAM dimension with
u = 200 (1.5625) and g = 256 (1.0) has ramps at −2, 0 and 2 with v of
116,736, 51,200 and −14,336, so x̂ = rs(32768 + 32768 − 14336, 8, 12) = 200,
and n = 1.

Onsager term and variance
~~~~~~~~~~~~~~~~~~~~~~~~~

After the 16 layers of a slot, with S the sum of the 32 slopes::

    c  = rs(S, 3, 16)          unsigned, LSB 2⁻¹²
    τ' = min(σ² + rs(c·τ, 12, 32), 65535)

c is a quarter of the mean slope (S·2⁻⁸/32/4 = S·2⁻¹⁵, which is S/8 in the
LSB of c).

For any z and g, g·n is at most 4,095, so S stays below 131,041 and c below
16,381. The saturation of c therefore never acts. Likewise the sum of ramps
stays within ±1,920, so x̂ never saturates, and o(m) always fits 32 bits.
The RTL leaves these three clamps out, because no input can make them act.

Gain table index
~~~~~~~~~~~~~~~~

The gain table has 32 entries. The entry for τ is::

    index(τ) = τ                          for τ < 2
    index(τ) = 2·p + b                    otherwise

where p is the position of the leading one of τ (1 to 15) and b the bit
below it. So the table has two entries an octave (index 2 for τ = 2,
3 for τ = 3, 4 for 4 and 5, 5 for 6 and 7, … 31 for 49,152 to 65,535).

Schedule
--------

Passes
~~~~~~

A pass is one sweep of H. H is swept as one row-major stream of 1,024
entries, e = 16m + k, L entries a cycle, so a pass takes P = ⌈1024/L⌉
cycles (256 at L = 4). In cycle t of a pass, lane l takes entry e = L·t + l
(no entry when e ≥ 1024). An R pass forms r of one slot, and a Z pass forms
z of one slot. A group runs 16 passes::

    R(A) R(B) Z(A) Z(B)    four times, iterations 1 to 4

The scheduler starts the next pass straight after the last slice of a pass,
except that it leaves S = ⌈16/L⌉ idle cycles after every Z pass, so that the
two z write ports can empty the accumulators. The denoiser job of slot A runs
during Z(B), and that of slot B during the following R(A), which may belong
to the next group, or, when no pass follows, on its own, so the last group
of a burst completes with no later input. At L = 4 a group takes
16·256 + 8·4 = 4,128 cycles when no pass is held. A group completes at the edge at which its last soft word is
transferred. With both sources always valid and soft_ready high, each
interval between two consecutive completions that ends at the completion of
group 2 or a later group must not exceed 4,300 cycles at L = 4, and
4,300·P/256 cycles at other L (8,600 at L = 2, 5,744 at L = 3).

Holds
~~~~~

A pass is held only at its start. The first pass of group n waits until:

* the H set of group n is complete;
* the y load of group n has finished;
* the configuration of group n is written into bank n mod 2.

A Z pass of iteration 1 of slot X waits until the results of slot X of the
previous group have been read out by the output collector. A slot counts as read
out when the collector has received its last result word.

Groups and storage sets
~~~~~~~~~~~~~~~~~~~~~~~

Groups are numbered from reset. Group n uses H set n mod 2, observation set
n mod 2 and configuration bank n mod 2. The n-th channel matrix and the n-th
well-formed observation packet after reset belong to group n.

Subcarrier s of a group (0 to 15) is carried by tile s mod 8 in slot s div 8.

Observation set and y load
--------------------------

An observation set is two 256x64 macros. The parser writes payload word w of
an observation packet into macro w mod 2 at address w div 2. Each macro word
therefore holds one antenna of two subcarriers, and the word pair at address
a holds antenna m = a div 4 of subcarriers 4q to 4q + 3 with q = a mod 4,
which belong to four different tiles.

The y load copies a complete observation set into the y halves of the eight
residual macros, reading both macros of the set at one address a cycle, in
about 256 cycles. Residual word {slot, m} of tile t holds y(m) in bits 63:32
and r(m) in bits 31:0 of subcarrier 8·slot + t, and the load writes only the
y half through the mask.

The load of group n starts when all of these hold:

* observation set n mod 2 is complete;
* the group whose y the residual macros hold (if any) has finished its R(B)
  pass of iteration 4, which is the last pass that reads y, and the tiles
  have returned r(63) of that pass.

A load never writes a residual word in the cycle in which the same word is
read, because the macro gives no defined read data then. A load write that
would meet such a read waits one cycle and is checked again, so it can wait
up to 16/L cycles in a row, since a pass reads one word for that long.

An observation set is free again once its y load has finished.

Configuration
-------------

The configuration of a group is:

===========  ===================================  ============
field        content                              after reset
===========  ===================================  ============
modulation   one 2-bit code per layer             0 (QPSK)
σ²           unsigned 16 bits                     0
τ₁           initial τ, unsigned 16 bits          0
gain table   32 entries of 12 bits                0
tag          8 bits                               0
===========  ===================================  ============

Configuration packets update a staging copy in the parser, field by field,
and keep the rest. An observation packet commits the staging copy to its
group, so a group gets exactly the values sent before its observation
packet, and a field that was never sent keeps its value from earlier groups
or from reset.

A committed copy is written into bank n mod 2 of every tile once the bank is
free, which is when the group that last used the bank has finished its last
denoiser job (slot B of iteration 4). From the commit until that write has
ended, the parser takes no further packet header, so a later configuration
packet cannot change what group n was given. The first pass of group n waits
for the write.

Every pass command carries the bank bit. The denoiser uses the bank of the
group whose z it processes, because the last denoiser job of a group runs
during the first pass of the next one.

Output
------

When the last denoiser job of a slot in iteration 4 ends, the tile copies
τ₅ and the group's tag into the slot's result registers. The output collector
reads x̂₄ of the slot from the register file, slot A of all tiles first, and
sends the 256 words of a group in the order w = 16·s + k (subcarrier s,
layer k). Each word is {x̂ I, x̂ Q, max(τ₅, 1), tag}.

The demapper scales each soft symbol by the reciprocal of τ, read from a
table that has no entry for zero, so from release 1.4 the collector sends
τ₅ = 0 as 1. This case is common. σ² and the initial τ reset to 0, and a
group that follows a reset without a VARIANCE packet keeps τ = 0 through all
four iterations. The floor acts at the collector's output register alone.
The tiles' τ and the iterations are unchanged, and so is every word with
τ₅ ≥ 1. Release 1.3 sent τ₅ as it is.

Resets
------

rst_n is asynchronous at the port and active low. It passes a two-stage
synchronizer and then a pipeline of synchronous reset registers. Edges below
are rising edges of core_clk, counted from edge 0, the first that samples
rst_n low (for assertion) or high (for release) in the synchronizer's first
stage.

=========================================  =========  =========
stage                                      asserted   released
=========================================  =========  =========
synchronizer output changes                edge 1     edge 1
top units in reset, or running             edge 4     edge 4
tile logic in reset, or running            edge 5     edge 5
port registers cleared, or may rise        edge 3     edge 5
=========================================  =========  =========

A reset may begin before edge 5 of the previous release. A port register is
then cleared at edge E whenever rst_n was sampled low at edge E − 3, E − 4
or E − 5, and each other stage follows its own edge in the table in the
same way.

The port registers are those behind obs_ready, chan_ready and soft_valid.
A port register is held in reset from one stage before the units behind it
until every unit that the port feeds, the tiles included, has left reset.
The port registers clear at edge 3, so a transfer can still complete at
edge 3, and none completes from edge 4 after assertion to edge 5 after
release. obs_ready and chan_ready rise at edge 5 after release, the first
transfer is taken at edge 6, and soft_valid stays low over the same window.
A word taken at edge 3 or earlier is lost with the reset, and a soft word
sent then has left the block.

While rst_n is low and until the port registers may rise again, a source may
drop valid or change its word. It offers the first word of a matrix or
packet when the port can take a transfer.

The minimum length of a reset is three rising edges of core_clk with rst_n
low. That gives every register one reset cycle even if the synchronizer's
first stage misses the first edge.

Clock gates of banks that have a reset include the unit's reset in their
enable. Data banks have no reset and open only on their load.

A reset clears every control register, the staging configuration (to the
values in the table above), both configuration banks' valid state, all
ping-pong and hold state, and every valid bit. The contents of the SRAMs, the
register file and the data registers are not cleared, and nothing reads them
before they are written again.

After a reset, both sources must restart at the first word of a channel
matrix and of a packet, for the same group. The block cannot find a matrix
boundary in the middle of the channel stream, because that stream has no
header.

Register file
-------------

Each tile keeps x̂ and z of its two slots in a register file of 32 entries
{slot, k} of 24 bits, in flip-flops. Read ports 0 to L−1 feed the lanes,
port L the denoiser and port L+1 the result drain. Write ports 0 and 1 take
the z write-back of a layer pair and port 2 the denoiser's x̂. A read is
combinational from an address register outside the file, and a read in the
cycle of a write returns the old value.

Every read port, the lanes' included, selects among all 32 entries at
every L and has a 5-bit address register of its own: lane l's in the
sequencer, the denoiser's in the denoiser and the drain's among the tile's
pin registers (``xo_rd_addr``). The read takes one cycle from that register
to the operand register. At L = 2 and 4 the sequencer only ever gives lane l
entries of its own layers (k mod L = l), so it loads the low bits of lane
l's register with l. These bits are still real scan flops, so a scan load
can put any address on any lane port, and every leg of the read trees can
be tested.

Synthesis keeps the register file sealed. Without the seal it takes the
lane registers' low bits, whose inputs are constant, as fixed, and cuts the
trees back to the entries that a lane meets (about 1,700 cells in place of
4,100). The testbench asserts at every lane port that the port returns the
entry it is given at any address. A unit-level run of the register file
gives each lane port addresses outside its own layers, and a scan capture
run on the routed tile loads every entry into every lane operand register
from such addresses.

The register file synthesizes to about 4,100 cells at L = 4, most of them
in the six 32-to-1 read trees of 24 bits. The trees are the tile's most
crowded routing, and the tile's outline is set for them at 64% utilization
after routing.

Fixed latencies
---------------

These latencies were fixed with the architecture and must not change:

* register-file read: one cycle, from the address register to the lane
  operand register;
* H broadcast: four cycles, from the H macro address register (edge 0) to
  every tile's lane operand register (edge 4), with the residual macros'
  read data aligned to the same count.
