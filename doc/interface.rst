Vaasa-DET interface
===================

This page gives what can be seen at the ports of ``vaasa_det`` and at the
pins of ``det_tile``, with every packet and word format and the outcome
wherever two requests meet on one address or resource. The arithmetic and
the schedule are in the Vaasa-DET specification.

Top-level ports
---------------

=============  ===  =====  ==================================================
port           dir  width  description
=============  ===  =====  ==================================================
core_clk       in   1      the only functional clock, 709 ps
rst_n          in   1      asynchronous reset, active low
obs_valid      in   1      observation and configuration stream valid
obs_data       in   64     stream word
obs_ready      out  1      stream ready, straight from a register
chan_valid     in   1      channel matrix stream valid
chan_data      in   64     stream word
chan_ready     out  1      stream ready, straight from a register
soft_valid     out  1      soft output valid, straight from a register
soft_data      out  48     soft word
soft_ready     in   1      soft output ready
scan_en        in   1      scan shift enable
scan_in        in   36     scan chain inputs (4t to 4t+3 for tile t, 32 to 35 top),
                           ignored while scan_en is low
scan_out       out  36     scan chain outputs, same numbering
=============  ===  =====  ==================================================

All three streams use the same handshake. A word is transferred at a rising
edge of core_clk at which valid and ready are both high. Once a source raises
valid it must hold valid and the word until the transfer. Ready may change in
any cycle. No port takes a transfer while the logic behind it is in reset
(see Resets in the specification).

Observation stream
------------------

The observation stream carries packets. Each packet is a header word
followed by ``length`` payload words.

======  ==========================================
bits    header field
======  ==========================================
63:56   type
55:48   reserved, ignored
47:32   length (payload words)
31:0    fields of the type
======  ==========================================

=====  ============  ======  ===========================================
type   name          length  content
=====  ============  ======  ===========================================
0x01   MODULATION    0       bits 2k+1:2k hold the code of layer k
0x02   VARIANCE      0       bits 15:0 σ², bits 31:16 initial τ
0x03   GAIN          8       payload word w holds entries 4w+j
0x04   TAG           0       bits 7:0 the group tag
0x10   OBSERVATION   512     y of the 16 subcarriers of one group
=====  ============  ======  ===========================================

Modulation codes are 0 for QPSK, 1 for 16-QAM, 2 for 64-QAM and 3 for
256-QAM. In a GAIN packet, entry 4w + j (j = 0 to 3) stands in bits
16j+11:16j of payload word w, and bits 16j+15:16j+12 are ignored.

In an OBSERVATION packet, payload word w = 8m + j (antenna m, j = 0 to 7)
holds y(m) of subcarrier 2j in bits 31:0 and of subcarrier 2j + 1 in bits
63:32. Each 32-bit value is {I, Q}, I in the upper 16 bits. For example word
9 holds antenna 1 of subcarriers 2 and 3.

A packet whose type is not in the table, or whose length differs from its
type's, is skipped with its length payload words and has no effect. A
type-0x10 header of another length is skipped at once, like any malformed
packet, also while no observation set is free. Bits of a header outside its
fields are ignored.

Configuration packets change the staging copy. An OBSERVATION packet commits
the staging copy to its group and fills the free observation set. The parser
takes the next header only after the committed copy has been written into
its bank, and an OBSERVATION header only when an observation set is free.
While it waits, obs_ready falls once the skid buffer (two words) is full.
obs_ready is set without looking at obs_valid. It is high exactly when the
skid buffer could still take a word after one more had arrived in the cycle
before, so a stream that never pauses is taken at two words in three
cycles.

Channel stream
--------------

The channel stream has no header. A channel matrix is 384 words, and the
n-th matrix after reset belongs to group n. Entry e = 16m + k (antenna m,
layer k) is {I, Q} with I in the upper 12 bits, and it stands in bits
24e+23:24e of the matrix, where word j of the matrix holds bits
64j+63:64j. So three words carry eight entries.

The H feeder writes a matrix into the free H set as words of 96 bits. Word
4m + q of a set holds entries 16m + 4q + i (i = 0 to 3) in bits 24i+23:24i,
and slice macro j of the set holds bits 32j+31:32j of each word. chan_ready
is high exactly while an H set is free or being filled. A set becomes free
when the last slice of its group's last pass has been read.

Soft output
-----------

Each group gives 256 soft words, in the order w = 16·s + k for subcarrier s
and layer k.

=======  ==============================
bits     field
=======  ==============================
47:36    x̂ I of the last iteration
35:24    x̂ Q of the last iteration
23:8     max(τ₅, 1), τ after the last iteration
7:0      group tag
=======  ==============================

The τ field is never 0, because the demapper takes the reciprocal of τ from a
table with no entry for zero. τ₅ = 0 is what a group gets after a reset when
no VARIANCE packet precedes it, and such a word carries 1 instead. Release 1.3
sent τ₅ as it is, so that group 0 of the case midreset, for example, gave
0x080080000050 for word 0, where release 1.4 gives 0x080080000150.

When soft_ready is low the collector stops. The results wait in the tiles,
and the first Z pass of slot X in the next group is held at its start until
slot X has been read out, so no result is lost.

Tile pins
---------

All tile pins are on the spine edge. Times are in core_clk cycles at the
tile's pins. The tile registers every input at its pins and drives every
output from a register.

=============  ===  =======  ================================================
pin            dir  width    description
=============  ===  =======  ================================================
core_clk       in   1        clock
rst_n          in   1        synchronous reset, active low
hb_cmd_valid   in   1        pass command, one cycle before the first slice
hb_cmd_z       in   1        0 for an R pass, 1 for a Z pass
hb_cmd_slot    in   1        0 for slot A, 1 for slot B
hb_cmd_iter    in   2        iteration minus one
hb_cmd_bank    in   1        configuration bank of the pass's group
hb_valid       in   1        a slice is on hb_data
hb_data        in   24·L     entry of lane l in bits 24l+23:24l
rb_data        in   64       residual word for the slice
rw_valid       out  1        an r value is on rw_data
rw_addr        out  7        residual word {slot, m}
rw_data        out  32       r(m), {I, Q}
cfg_valid      in   1        configuration write
cfg_bank       in   1        bank written
cfg_addr       in   6        field address
cfg_data       in   32       field value
xo_done        out  2        pulse when a slot's results are complete
xo_rd_valid    in   1        result read request
xo_rd_addr     in   5        entry {slot, k}
xo_rd_data     out  48       result, as the soft word, two cycles later
scan_en        in   1        scan shift enable
scan_in        in   4        scan chain inputs
scan_out       out  4        scan chain outputs
=============  ===  =======  ================================================

Pass command and slices
~~~~~~~~~~~~~~~~~~~~~~~

hb_cmd_valid is high for one cycle, and the command fields are valid in that
cycle only. hb_valid is then high for the P cycles that follow, and carries
slice t of the pass in the (t+1)-th of them. The next command may come in
the last slice cycle of a pass, so passes can follow without a gap. After
the last slice of a Z pass, at least ⌈16/L⌉ cycles without a slice must pass
before the next slice, because the z write-back needs all of them at L = 4. A lane
whose entry would be 1024 or more gets zero.

rb_data carries, in the cycle of slice t, residual word {slot, m} with m the
row of the slice's last entry, min(L·t + L − 1, 1023) div 16. At L = 3 a
slice can start in the row before, whose word came with the slice before.

R pass write-back
~~~~~~~~~~~~~~~~~

In an R pass the tile returns r(m) of every row, in row order, as one
rw_valid cycle each. r(m) is on rw_* exactly 8 cycles after the cycle in
which the slice holding entry 16m + 15 is on hb_data, so r(63) arrives 8
cycles into the next pass. The top writes rw_data into bits 31:0 of word rw_addr
of the tile's own residual macro.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

==========  =====================================
cfg_addr    field
==========  =====================================
0           modulation codes, as the packet
1           {initial τ, σ²}
2           tag in bits 7:0
32 to 63    gain entry cfg_addr − 32 in bits 11:0
==========  =====================================

Other addresses have no effect. The top writes the whole copy, 35 words,
into a bank, and only while that bank is free.

Result drain
~~~~~~~~~~~~

xo_done[X] pulses for one cycle when the last denoiser job of slot X in
iteration 4 has ended. A read request with address {slot, k} returns
{x̂(k) I, x̂(k) Q, τ, tag} of that slot on xo_rd_data exactly two cycles
later.

Register file and residual words
--------------------------------

Register-file entry {slot, k} holds x̂(k) of the slot, and z(k) between a Z
pass and its denoiser job. Read ports 0 to L−1 feed the lanes, port L the
denoiser and port L+1 the result drain. Every read port selects among all
32 entries at every L, so a lane port returns the entry it is addressed
with, also outside the layers the sequencer gives that lane. Each read port
has a 5-bit address register of its own, on a scan chain: lane l's in the
sequencer, the denoiser's in the denoiser, and the drain's among the pin
registers (``xo_rd_addr``). The read takes one cycle from the address
register to the operand register. Write ports 0
and 1 take the z write-back and port 2 the denoiser's x̂.

Residual word {slot, m} of tile t holds y(m) in bits 63:32 and r(m) in bits
31:0, both {I, Q}, for subcarrier 8·slot + t.

Tile register loads
-------------------

Each register bank of the tile has its own clock gate, and the gate opens
only in the cycles that the bank's load condition names, also where a load
more or less would leave every output the same. The table gives these
conditions for the banks below. A slice is at the port stage in the cycle in
which it sits in the tile's pin registers, and at the operand stage one
cycle later.

===============================  ==========================================================
register bank                    gate open in a cycle with
===============================  ==========================================================
command field pin registers      hb_cmd_valid high at the pins
slice pin registers              hb_valid high at the pins
residual word pin registers      hb_valid high at the pins
configuration pin registers      cfg_valid high at the pins
drain address pin register       xo_rd_valid high at the pins
lane address registers           an R pass command at the pin registers, or a slice of an
                                 R pass there with no command beside it, or a Z slice that
                                 holds row-0 entries at the operand stage
register-file entry {slot, k}    a z write of the entry's layer pair on ports 0 and 1
                                 (pair address {slot, k div 2}), or an x̂ write of the
                                 entry on port 2
residual word                    an R slice at the port stage in which a row ends
c·r_prev products                the residual word taken one cycle before
o = rs(c·r_prev, 4, 32)          the residual word taken two cycles before
y·2⁸ + 2⁷ + o                    the residual word taken three cycles before
===============================  ==========================================================

So an R pass loads the lane address registers in its command cycle and in
every slice cycle, and a Z pass loads them only for the slices that hold row-0
entries, 16/L of them (six at L = 3). A register-file entry takes no clock
edge while no write port names it, also in the cycles after a reset.
The valid pin registers, the reset pin register and the other control bits
with a reset are single flops and run on the free clock.

Requests that meet
------------------

==========================  ============================================  ==========================================
resource                    case                                          outcome
==========================  ============================================  ==========================================
register-file entry         two write ports in one cycle                  port 0 wins over port 1, port 1 over 2
register-file entry         read and write in one cycle                   the read returns the old value
residual word               read and write of one word in one cycle       never: a y load write waits one cycle
residual macro write port   y load and r write-back                       never together: a load starts only after the last R pass that writes r
H set                       a new matrix and the running group            chan_ready is low until a set is free
observation set             a new OBSERVATION packet and a full set       held at the header until a set is free
configuration bank          a write while its group still uses it         never: held until its last denoiser job ends
staging copy                a packet after a commit                       held at the header until the bank write ends
soft output                 soft_ready low                                the collector stops, passes are held at their start
pass start                  a hold condition not met                      held at its start only, never inside a pass
packet                      unknown type or wrong length                  skipped with its payload
H and observations          which arrives first                           the order is free
==========================  ============================================  ==========================================
