==========================================
Vashka-SRC specification
==========================================

Vashka-SRC cancels the odd-order regrowth of the downstream amplifier on one coax leg of the
full-duplex node. It takes the downstream complex envelope at 250 MS/s, forms the third- and
fifth-order basis products, delays them to line up with the echo path, weights four memory taps
from adaptive lookup tables, interpolates the estimate to 1 GS/s, moves it into the upstream band
with an NCO and subtracts it from the received upstream samples. A sign-error LMS loop correlates
the residual with the same basis products and updates the tables. The block is hardened flat on
ASAP7 as one level, ``vashka_src``, with 20 SRAM macros and about 81,000 placed cells. That is
the planned size as corrected after routing. The first estimate of about 50,000 cells did not
count the scan, tree and hold repair growth of this kit, and the count by stage is in the
floorplan description (Vashka-SRC floorplan, Cell count).

This document is the plan of record. It defines every register transfer that is visible at the
ports, so that the reference model (``model/vashka_model.py``) and the RTL can be written from it
independently and compared bit for bit. Port timing, the packet protocol and the register map are
summarised for integration in the interface description (Vashka-SRC interface, all sections).

.. contents::
   :local:
   :depth: 1

Conventions
===========

Numbers are two's complement unless called unsigned. ``a >>> k`` is an arithmetic right shift,
which rounds toward minus infinity. ``sat16(v)`` clamps ``v`` to [-32768, 32767] and ``sat14(v)``
to [-8192, 8191]. A complex value is written as its I and Q parts.

All logic is synchronous to rising edges. A *cycle* is the interval between two rising edges of
``clk_f``. A register "in cycle t" means its value during cycle t, which it took at the edge that
starts cycle t. A register that "loads at the end of cycle t" therefore shows the new value in
cycle t+1, and every register reads the values that the others held before the same edge.

The frame phase (0 to 3) is the value of the divider count in a cycle. A *frame* is the run of
cycles from one ``clk_q`` rising edge to the next, normally phases 0, 1, 2, 3. ``clk_q``
registers change only at the start of a phase 0 cycle, and ``clk_h`` registers at the start of
phase 0 and phase 2 cycles. A frame that holds a stretch (see `Clocks and sync`_) is five to seven
cycles long and repeats one phase.

Parameters
==========

============ ======= ==========================================================
Name         Value   Meaning
============ ======= ==========================================================
TAPS         4       memory taps and weight banks (3 is also legal)
STEP_MIN     7       smallest legal STEP (see `Step size bound`_)
STEP_MAX     15      largest legal STEP
ALIGN        15      frames between a window and the error sample that it meets
============ ======= ==========================================================

Clocks and sync
===============

``clk_f`` enters on its pin and passes through a test clock multiplexer, which selects
``scan_clk`` when ``test_mode`` is 1. The clock and reset unit holds the divider on ``clk_f``.
Its registers and their reset values (reset by the synchronised ``rst_f_n``):

============== ======= =====================================================
Register       Reset   Next value at every ``clk_f`` edge
============== ======= =====================================================
cnt[1:0]       3       cnt_next = stay ? cnt : cnt + 1
clk_q_div      0       (cnt_next == 0) or (cnt_next == 1)
clk_h_div      0       not cnt_next[0]
frame_phase    3       cnt_next (a copy of cnt kept for fanout)
sync_r         0       sync_in
hold[1:0]      0       see below
synced         0       synced or sync_r
lost_count     0       see below
============== ======= =====================================================

``clk_h`` and ``clk_q`` are the outputs of their own test multiplexers, which select
``clk_h_div`` and ``clk_q_div`` in the functional mode. Both divided clocks rise at a
``clk_f`` rising edge, and every ``clk_q`` rising edge is also a ``clk_h`` rising edge. After
reset, the first ``clk_q`` and ``clk_h`` rising edges come at the first ``clk_f`` edge with
``rst_f_n`` released through its synchroniser, so the divider always restarts at the same phase.

A sync pulse is one cycle of ``sync_in`` high. It asks for a ``clk_q`` rising edge at the
``clk_f`` edge two cycles after the edge that samples it into ``sync_r``, or at any multiple of
four cycles later. ``stay`` is 1 when ``hold`` is not zero, or when ``hold`` is zero, ``sync_r``
is 1 and ``cnt`` is not 2. In the second case the pulse disagrees with the running phase and the
edge loads ``hold`` with ((cnt - 2) mod 4) - 1, so the count holds its value for one, two or
three cycles (count 3, 0 or 1). While ``hold`` is not zero it counts down and ``sync_r`` is
ignored. A pulse that agrees (``cnt`` is 2) changes nothing. The counter is never loaded, so no
high or low phase of a divided clock is shortened, and the frame phase repeats rather than skips.

The edge that starts a stretch loads ``lost_count`` with 5. Each later ``clk_q`` rising edge
(``cnt`` is 3 and ``stay`` is 0) counts it down to zero. ``frame_lost`` is 1 while
``lost_count`` is not zero, which covers the stretched frame from the edge that starts the
stretch, and the four frames after it. In a lost frame:

- no bank write by LMS, by packet or by the clear sweep is issued,
- the estimate samples produced are marked invalid,
- the delay line restarts its fill count and every valid bit in the delay line and tap window
  is cleared, so no window is valid until D + 4 entries written after the stretch are in it,
- the clear sweep does not advance.

A packet bank access that falls in a lost frame stays pending and is done in the first good frame,
and its response is sent only after it. ``sync_in`` is sampled every cycle, so a pulse longer than
one cycle acts as several pulses under the rule above. The envelope sender follows the chip-wide
``clk_q`` phase that the sync pulse sets, so in the stretched frame one of its words can be taken
twice or not at all. Senders therefore send no packet word in the frames around a resync that the
chip requests. ``synced`` tells the ingress that a sync pulse has been
seen since ``rst_f_n`` was released. Envelope words are accepted only after that.

Resets
======

Each clock domain has its own reset pin. ``rst_f_n`` clears its synchroniser asynchronously and
also clears the ``clk_h`` and ``clk_q`` synchronisers asynchronously. ``rst_h_n`` and ``rst_q_n``
pass through the data input of their own two-stage synchroniser, so they are synchronised on
assertion as well as release. We chose this because a lone domain reset that is asserted
asynchronously can fall just before a clock edge and clear only part of a request that the
running ``clk_f`` logic then takes. All other registers reset synchronously from the synchronised
reset of their clock, so that they can all be scan flops.

A domain is *in reset* while its synchronised reset is low. For ``rst_f_n`` that begins as the
pin falls. For ``rst_h_n`` and ``rst_q_n`` alone it begins at the second edge of the domain's
clock at which the pin is sampled low, and in every case it ends at the second edge of the
domain's clock at which the pin is sampled high.

=========== ==================================================================== =================
Reset       Clears                                                               Minimum length
=========== ==================================================================== =================
rst_f_n     divider, all ``clk_f`` logic, the clear sweep restarts (banks zeroed  4 clk_f cycles
            in 256 sweep frames); also resets the ``clk_h`` and ``clk_q``
            domains, whose clocks stop low while it is held and which stay in
            reset for two of their own edges after the clocks restart
rst_h_n     interpolator stage 2 and stage 1's commutator (``clk_h``)            2 clk_h periods
rst_q_n     ingress, packet parser and configuration registers, basis            2 clk_q periods
            generator, delay-line pointers, fill count, tap window, stage 1
            branches
=========== ==================================================================== =================

The minimum lengths give the synchroniser at least two sampling edges of the domain's own clock
with the pin low. Every register that a reset clears, including each pipeline valid bit and the
packet handshake, is cleared by one edge in reset, so that is also enough for every pipeline and
handshake. No port accepts a transfer while the logic behind it is in reset. ``rsp_valid`` is
``rsp_valid`` register AND ``clk_q`` domain not in reset, and ``cancel_valid`` likewise with the
``clk_f`` domain, so both are low while their domain is in reset, including while its clock is
stopped. A reset of one domain has these effects on the others:

- ``rst_h_n`` alone: estimate samples are invalid until stage 2 refills, so no LMS write uses
  them. ``cancel_i`` and ``cancel_q`` keep passing the upstream samples.
- ``rst_q_n`` alone: configuration returns to its reset values, the delay line primes again and
  the estimate is invalid meanwhile. A bank access requested by a packet that the reset cuts may
  or may not have been done, and it gets no response.

Clock-domain hand-off
=====================

Logic on a divided clock reads these ``clk_f`` signals: ``synced``, ``frozen`` (freeze control in
FROZEN), ``sweeping``, ``frame_lost``, ``bank_done`` and ``bank_done_word``. It reads them from
hand-off registers on ``clk_f`` that load at the end of every phase 2 cycle (reset values 0, 0,
1, 0, 0, and the word unreset), never from their sources. Phase 2 is never repeated by a stretch,
so the hand-off loads once a frame, and no register that a ``clk_q`` edge samples changes at that
edge. A zero-delay simulation, in which a divided clock rises after every ``clk_f`` register has
taken its new value, and the layout, in which it rises up to 70 ps after ``clk_f`` and samples
the old value, therefore agree. Wherever this document says that ``clk_q`` logic samples one of
these signals, it means the hand-off copy. The other direction needs nothing, since ``clk_f``
logic samples a ``clk_q`` or ``clk_h`` register before it changes in both. The one ``clk_f``
signal read on ``clk_h`` is the frame phase (stage 1's commutator), which changes at every edge,
so that commutator decodes phases 1 and 2 alike and 3 and 0 alike.

Units and data formats
======================

=============== ======= ========================================================================
Unit            Clock   Work
=============== ======= ========================================================================
clock_reset     clk_f   divider with sync alignment, test clock multiplexers, reset synchronisers
ingress         clk_q   envelope port register, packet parser, configuration registers, response
basis_gen       clk_q   x|x|^2 and x|x|^4 from 12-bit I/Q, 16-bit I/Q each, saturating
delay_line      clk_q   1024 x 64 circular buffer in sixteen 64 x 64 two-port SRAMs
tap_window      clk_q   magnitude bin, four-sample window, aligned copy for LMS
weight_engine   clk_f   bank schedule, four bank reads a frame, complex MAC, accumulator, sweep
interp_stage1   clk_q   polyphase halfband x2, 250 to 500 MS/s, commutated on clk_h
interp_stage2   clk_h   polyphase halfband x2, 500 MS/s to 1 GS/s, commutated on clk_f
nco_mixer       clk_f   32-bit phase accumulator, 16-bit sine and cosine, complex mixer
subtractor      clk_f   upstream port register, saturating subtract to 14 bits, output register
lms_update      clk_f   downconversion, two decimators, sign error, bank read-modify-write
=============== ======= ========================================================================

============================ ======== =============================================================
Signal                       Format   Scale
============================ ======== =============================================================
envelope x (env_i, env_q)    12 bit   x / 2048
basis psi1, psi2             16 bit   psi1 = x|x|^2 / 2, psi2 = x|x|^4 / 8, each / 32768
weight w3, w5                16 bit   w / 16384 (range -2 to 2)
frame sum y                  16 bit   / 32768
estimate at 1 GS/s           16 bit   / 32768
NCO cosine and sine          16 bit   / 32767
upstream, cancelled          14 bit   / 8192
error sample e               16 bit   / 32768
============================ ======== =============================================================

A delay-line word and a bank word both pack four 16-bit fields, lowest first:

========= ========================== ==========================
Bits      Delay-line word            Bank word
========= ========================== ==========================
15:0      psi1 I                     w3 I
31:16     psi1 Q                     w3 Q
47:32     psi2 I                     w5 I
63:48     psi2 Q                     w5 Q
========= ========================== ==========================

Ingress
=======

The envelope port register takes ``env_i``, ``env_q``, ``env_valid`` and ``env_cfg`` at every
``clk_q`` edge (its valid bits are cleared in reset), and a second register takes ``synced`` from
``clk_f`` at the same edge. The envelope changes only in the ``clk_f`` cycle after a ``clk_q``
edge and holds for four cycles, so the port is timed on ``clk_q``. In frame f, with P the port
register:

- P is an *envelope sample* if ``env_valid`` is 1, ``env_cfg`` is 0 and ``synced`` was sampled 1.
  The sample x[f] passed to the basis generator is (``env_i``, ``env_q``) then, and (0, 0)
  otherwise. A slot without an envelope sample therefore enters the delay line as a zero sample,
  which keeps it in real time.
- P is a *configuration word* if ``env_valid``, ``env_cfg`` and the sampled ``synced`` are 1.
  It carries one packet byte in ``env_i[7:0]`` and marks the first byte of a packet with
  ``env_i[8]`` (start). The other bits are ignored.

The packet parser consumes the configuration word of frame f at the edge that ends frame f. Its
states and what a consumed word does:

============ ==================================================================================
State        Consumed configuration word
============ ==================================================================================
IDLE         start = 1 begins a packet. start = 0 is discarded and sets STATUS.framing.
RECEIVE      start = 0 is the next byte. start = 1 discards the partial packet, sets
             STATUS.truncated and begins a new packet with this byte.
WAIT_BANK,   any word is discarded and sets STATUS.overrun.
RESPOND
============ ==================================================================================

The opcode is the high nibble of the first byte and sets the packet length:

====== ============== ======= ===============================================================
Opcode Command        Bytes   Layout after the first byte (multi-byte values lowest byte first)
====== ============== ======= ===============================================================
0x1    WRITE_REG      5       first byte [3:0] register address, then 4 data bytes
0x2    READ_REG       1       first byte [3:0] register address
0x3    WRITE_WEIGHT   10      first byte [1:0] bank, [3:2] zero; bin; 8 bytes of the bank word
0x4    READ_WEIGHT    2       first byte [1:0] bank, [3:2] zero; bin
other  (none)         1       answered with BAD_OPCODE
====== ============== ======= ===============================================================

A packet completes at the edge that consumes its last byte. Register commands and every rejected
command are executed at that edge, and the response starts at the same edge. The first response
byte is always {opcode, status}:

====== ============ ===========================================================================
Status Name         Meaning
====== ============ ===========================================================================
0      OK
1      BAD_OPCODE   unknown opcode
2      BAD_ADDRESS  register address not in the map, bank not below TAPS, or [3:2] not zero
3      RANGE        value outside the register's legal range; the register keeps its value
4      NOT_FROZEN   weight write while adaptation is not frozen
5      BUSY         bank command while the clear sweep runs
6      READ_ONLY    write to ID or STATUS
====== ============ ===========================================================================

Checks are made in this order: address, then BUSY and NOT_FROZEN (bank commands) or READ_ONLY
and RANGE (register writes). A READ_REG that succeeds sends five bytes (status, then the
register lowest byte first) and a READ_WEIGHT that succeeds sends nine (status, then the bank
word lowest byte first). Every other response is the status byte alone. A valid bank command
sets the bank request at the completion edge and waits for the ``clk_f`` side (see
`Bank schedule`_). At the first ``clk_q`` edge at which the request is set and ``bank_done``
is sampled 1, the parser clears the request and starts the response.

The response register puts out one byte per frame with ``rsp_valid`` high, in consecutive frames.
``rsp_data`` resets to 0 and keeps the last byte sent while ``rsp_valid`` is low.
The edge that ends the frame of the last byte clears ``rsp_valid`` and returns the parser to IDLE,
so the first word of the next packet can be driven from the frame in which the last response
byte is on ``rsp_data``. Only one packet may be outstanding. Every word consumed while the parser
is busy is dropped and sets STATUS.overrun, so a packet sent whole during a response is dropped
whole. Words of such a packet that arrive after the parser is back in IDLE are taken as in IDLE.

Registers
---------

======= ========= ====== ============== ==============================================================
Address Name      Access Reset          Contents
======= ========= ====== ============== ==============================================================
0x0     ID        RO     0x53524301     block identifier
0x1     CONTROL   RW     0              bit 0 freeze request, bit 1 bypass; bits 31:2 must be zero
                                        (RANGE)
0x2     STATUS    RO     see below      bit 0 frozen, 1 sweeping, 2 window valid, 3 synced,
                                        4 overrun, 5 truncated, 6 framing; bits 31:7 zero
0x3     NCO_FREQ  RW     0              phase increment per clk_f cycle, 2^32 = 1 GHz
0x4     DELAY     RW     2              D in samples, legal range 2 to 1000
0x5     STEP      RW     10             mu = 2^-STEP, legal range STEP_MIN to STEP_MAX
======= ========= ====== ============== ==============================================================

A READ_REG of CONTROL returns both bits, with bits 31:2 zero. Release 1.2 has no bypass bit: there
a write with any of bits 31:1 set is answered RANGE, so CONTROL = 2 is rejected, and a read returns
bit 0 alone.

STATUS bits 0, 1 and 3 are taken from ``clk_f`` and bit 2 from the tap window at the edge that
executes the read. Bits 4 to 6 are sticky. They reset to 0 with the ingress, are set at the edge
that consumes the offending word and are cleared by the edge that executes a READ_REG of STATUS,
which returns the values they had before that edge. An event at that same edge (for example the
truncation caused by the read's own start byte) keeps its bit set for the next read. A write to
ID or STATUS is answered READ_ONLY whatever its value. Values are compared as 32-bit unsigned numbers. A written value
takes effect from the next frame, and ``clk_f`` logic reads the configuration registers directly
(single-cycle crossings). While the ``clk_q`` domain is in reset, the configuration outputs read as
their reset values. So the NCO phase does not move and the freeze control sees no freeze request
until the ingress is out of reset, also in the cycles after ``rst_f_n`` in which ``clk_q`` has not
yet cleared its registers.

Basis generator
===============

Three ``clk_q`` stages, each cleared with the rest of the ``clk_q`` domain. A zero register holds
the basis of a zero sample, and the delay line writes from the first frame out of reset, so after
``rst_q_n`` or ``rst_f_n`` the delay line takes zero words until the first envelope sample after
the reset has passed the three stages. From x[f] (12-bit I and Q):

====== ============================================================================================
Frame  Register contents
====== ============================================================================================
f+1    s1: x I and Q; m2 = I^2 + Q^2 (24-bit unsigned)
f+2    s2: x I and Q; p1 = (I * m2, Q * m2); m4 = (m2 * m2) >> 22 (25-bit unsigned)
f+3    psi[f+3]: psi1 = sat16(p1 >>> 19) each part; psi2 = sat16((x * m4) >>> 21) each part
====== ============================================================================================

So the basis output in frame g is psi(x[g-3]), as a 64-bit word.

Delay line
==========

The write pointer ``wp`` (10 bits, reset 0) counts frames. In frame g the basis word psi[g] is
written at ``wp`` (macro ``wp[9:6]``, word ``wp[5:0]``; write enable low while in reset), and the
read address is ``ra = wp - D`` (mod 1024, read enable on macro ``ra[9:6]``). The macro returns
the word in frame g+1, a register keeps ``ra[9:6]`` for the output multiplexer, and the output
register shows it in frame g+2:

    DLO[g+2] = psi[g - D]

D below 2 is rejected so that one frame always separates the write of an address from its read.
The window's oldest tap at D = 1000 is 1003 entries behind the write, inside the 1024 entries.

Validity of a read. ``fill`` (11 bits) counts frames since the last restart and saturates at
1024. ``stable`` (3 bits) counts frames since D last changed and saturates at 4. ``d_prev`` keeps
last frame's D. In frame g the read is good when

    ok[g] = (fill >= D + 4) and (stable >= 4) and (D == d_prev)

At the edge that ends frame g: ``d_prev`` takes D; ``stable`` becomes 0 if D differs from
``d_prev``, else it counts up; ``fill`` becomes 0 if ``frame_lost`` is sampled 1, else it counts
up. Reset clears ``wp``, ``fill``, ``stable`` and ``d_prev``. The ok bit follows its word through
the two read stages (DLO_ok[g+2] = ok[g]), and the registers that carry it are cleared by reset and
by ``frame_lost`` sampled 1. ``fill >= D + 4`` and ``stable >= 4`` are each one frame more than
the four taps strictly need, which we keep as margin. A larger D set soon after reset therefore
never reads an entry from before it.

Tap window
==========

Six ``clk_q`` stages take DLO to the newest window register W0, so W0[f] carries DLO[f-6]:

====== ====================================================================================
Frame  Work
====== ====================================================================================
+1     sq = psi1_I^2 + psi1_Q^2 (32-bit unsigned)
+2..+5 r = floor(sqrt(sq)) (16-bit), any pipelined method, four stages
+6     bin = (r * 362) >> 16 (8 bits); W0 = {psi word, bin, ok}
====== ====================================================================================

W1, W2 and W3 take W0, W1 and W2 at every edge, so W_p[f] = W0[f-p]. The window is valid in
frame f when W0's ok bit is 1 (the delay line's ok already covers four taps). The scale 362 puts
the largest magnitude of psi1 that the format can hold (sqrt(2) * 32768 = 46341) in bin 255, so
the bin is monotonic in the envelope magnitude and all 256 bins are used.

To the weighting engine the window gives tap p's basis word and bin, both forced to zero when the
window is invalid, so no bank is addressed from unwritten entries. For LMS it keeps a shift
register of W0, so that the aligned copy of tap p in frame g is W_p[g - ALIGN], also forced to
zero with its ok bit when invalid. Reset and ``frame_lost`` sampled 1 clear every ok bit in the
tap window, the aligned copy included.

Adding it up, tap p in frame f holds psi(x[f - 11 - D - p]).

Bank schedule
=============

Each bank is a single-port 256 x 64 SRAM on ``clk_f``. A request is presented during a cycle and
taken by the macro at the edge that ends it, and read data is valid in the next cycle. Bank b is
offered exactly one kind of access in each phase:

========================= ================================================================
Phase                     Access to bank b
========================= ================================================================
b                         MAC read at tap b's bin
(b + 1) mod 4             LMS read
(b + 2) mod 4             configuration: clear-sweep write, else pending packet access
(b + 3) mod 4             LMS write
========================= ================================================================

So in every phase the four banks serve four different requests, and no two requests ever meet on
one bank. An LMS write lands one cycle before the next frame's MAC read of that bank and two
before its next LMS read, so both see it. A packet read returns the word before that frame's LMS
write of the same bank. Packet writes cannot meet an LMS write on one bin, because they are
accepted only while frozen, when LMS writes no longer run.

Clear sweep. ``sweeping`` resets to 1, ``sweep_bin`` to 0 and ``sweep_clean`` to 0. While sweeping, each configuration
slot of a cycle with ``frame_lost`` low writes zero to its bank at ``sweep_bin``. A sweep frame
is the four configuration slots from phase 2 (bank 0) to the following phase 1 (bank 3).
``sweep_clean`` loads 1 at the end of every phase 1 cycle and is cleared by any other cycle with
``frame_lost`` high. At the end of a phase 1 cycle with ``sweeping``, ``sweep_clean`` and not
``frame_lost``, ``sweep_bin`` counts up, and after bin 255 ``sweeping`` falls. While sweeping,
the frame sum is forced to zero and invalid, LMS writes are not issued and packet bank commands
are answered BUSY.

Packet access. ``bank_req`` (with write flag, bank, bin and word) is a ``clk_q`` register. The
access is done in the first configuration slot of its bank in a cycle with ``bank_req`` 1,
``bank_done`` 0, ``sweeping`` 0 and ``frame_lost`` 0. ``bank_done`` loads 1 at the end of the
cycle after the access (with the read word for a read) and is cleared at the end of a cycle in
which ``bank_req`` is 0.

MAC. Tap b is read in the phase b cycle. The tap's basis word is registered at the end of that
cycle, the bank word at the end of the next, and two further stages form the eight products
w3 * psi1 and w5 * psi2 (32 bits each). At the end of the fourth cycle after the read the tap sum
is ready:

    s_I = (w3_I psi1_I - w3_Q psi1_Q) + (w5_I psi2_I - w5_Q psi2_Q)
    s_Q = (w3_I psi1_Q + w3_Q psi1_I) + (w5_I psi2_Q + w5_Q psi2_I)

The accumulator (36 bits each part) adds s at the end of the fifth cycle after the read, and
restarts with tap 0's sum at the end of a phase 1 cycle. At the end of that same phase 1 cycle
the frame sum register FS takes sat16(acc >>> 14) for I and Q, or zero when the frame is invalid.
FS is loaded at the end of phase 1 of frame f+2 from the window of frame f, for TAPS of 3 or 4.
The frame is valid when the window of frame f was valid, ``frame_lost`` is 0 at that edge, and
``sweeping`` is 0 at that edge and was 0 at the previous frame sum load. The last term is needed
because the MAC reads of banks 2 and 3 in the last sweep frame come before the sweep zeroes their
bin 255.

Interpolators
=============

Stage 1 (``clk_q``, reset ``rst_q_n``). X1 takes FS and its valid bit at every ``clk_q`` edge, so
X1[f+3] is the frame sum of window frame f. Five more registers keep X1[g-1] to X1[g-5]. The
branch register BR1 loads at every edge from the six values of frame g:

    A = X1[g-3]
    B = sat16((3 X1[g] - 25 X1[g-1] + 150 X1[g-2] + 150 X1[g-3] - 25 X1[g-4] + 3 X1[g-5]) >>> 8)

for I and Q alike, valid if all six were valid. The commutator Z1 (``clk_h``, reset
``rst_h_n``) takes BR1's A at the ``clk_h`` edge that starts phase 2 and BR1's B at the edge that
starts phase 0 (it selects A when it samples a frame phase of 1 or 2, else B).

Stage 2 (``clk_h``, reset ``rst_h_n``). Z1 and three delayed copies Z1d1 to Z1d3 form the
branches, registered in BR2 at every ``clk_h`` edge:

    A = Z1d2
    B = sat16((-Z1 + 9 Z1d1 + 9 Z1d2 - Z1d3) >>> 4)

valid if all four were valid. The ``clk_f`` commutator C (reset ``rst_f_n``) loads BR2's A at the
end of a cycle with an even frame phase and BR2's B at the end of one with an odd phase. C's
valid bit is BR2's AND not ``frame_lost`` AND neither the ``clk_h`` nor the ``clk_q`` domain in
reset. The ``clk_h`` term keeps a sample that stage 2 held across ``rst_f_n``, while its clock was
stopped, from being subtracted after the restart. The ``clk_q`` term drops the samples behind the
tap window once the NCO phase stops, since NCO_FREQ reads 0 while the ``clk_q`` domain is in reset
and a sample mixed at the stopped phase would add error instead of cancelling it. The estimate
stream is C, one sample every cycle.

Tracing the A branches, the frame sum of window frame f appears in C in cycle 4f + 37, counting
cycle 0 as phase 0 of frame 0 and ignoring stretches.

NCO and mixer
=============

The phase accumulator (32 bits, reset 0) adds NCO_FREQ every cycle. The sine table has 256
entries, T[k] = round(32767 sin(2 pi (k + 0.5) / 1024)). For a 10-bit index n with quadrant
q = n[9:8] and k = n[7:0], sin(n) is T[k], T[255 - k], -T[k] or -T[255 - k] for q of 0 to 3, and
cos(n) = sin((n + 256) mod 1024). The half-step offset makes the quarter-wave symmetry exact and
avoids the entries 0 and 32768.

==== ==================================================================================
End  Register contents (for the estimate sample in C during cycle t)
==== ==================================================================================
t    n = phase[31:22] of cycle t; estimate sample and valid
t+1  cos(n), sin(n)
t+2  first half of the products (any split)
t+3  products E_I cos, E_Q sin, E_I sin, E_Q cos (32 bits each)
t+4  M_I = sat16((E_I cos - E_Q sin) >>> 15), M_Q = sat16((E_I sin + E_Q cos) >>> 15), valid
==== ==================================================================================

So the mixed estimate M of C[t] is in cycle t+5. The cosine and sine of cycle t+1 are delayed to
reach the downconversion with the residual that this estimate sample produced.

Subtractor
==========

U takes ``us_i``, ``us_q`` and ``us_valid`` at every edge (U's valid is reset). At the end of
cycle t the output register K takes

    K_I = sat14(U_I - (M valid ? M_I >>> 2 : 0)),  K_Q likewise
    K valid = U valid
    K residual valid = U valid and M valid

``cancel_i``, ``cancel_q`` and ``cancel_valid`` are K's, with ``cancel_valid`` forced low in
reset. ``cancel_i`` and ``cancel_q`` follow K in every cycle, also while ``cancel_valid`` is low,
so they pass the upstream samples whenever the estimate is invalid. So the cancelled sample on the port in cycle t+1 is built from the upstream sample that
the port register took at the start of cycle t. The estimate from window frame f is subtracted in
cycle 4f + 42 and shows on ``cancel_i`` and ``cancel_q`` in cycle 4f + 43.

Bypass
------

CONTROL.bypass (release 1.3) passes the upstream samples through uncancelled and holds the
weights, for bring-up and for a leg whose downstream amplifier is off. It is a ``clk_q``
configuration register beside the freeze request, reset with the ingress, and it reads as 0
while the ``clk_q`` domain is in reset. The subtractor does not read it directly. A capture
register B on ``clk_f`` (reset 0 with the ``clk_f`` logic) takes it at every edge, so the
crossing ends at one register next to its load. While B is 1 the subtractor takes the estimate as
invalid:

    K_I = sat14(U_I - (M valid and not B ? M_I >>> 2 : 0)),  K_Q likewise
    K valid = U valid
    K residual valid = U valid and M valid and not B

So K carries the upstream sample unchanged, ``cancel_valid`` follows U's valid bit as before and
the residual-valid bit is 0. With no valid residual, the downconversion, both decimators and the
error sample carry no valid bit, and no LMS write lands. The freeze control, STATUS and the
packet reads and writes of weights are not affected.

Let the last byte of a WRITE_REG of CONTROL be the configuration word of frame f. The register
takes the new bit at the edge that ends frame f, B takes it at the end of the first cycle of frame
f+1, and K takes the first changed sample at the end of the second cycle. Both edges of bypass
therefore show on ``cancel_i``, ``cancel_q`` and the residual-valid bit from the third cycle of
frame f+1 (cycle 4f + 6 without stretches), one cycle later than a direct read would give. When
bypass rises, the last residuals that were valid still complete their error samples: the last
LMS writes before the bypass take the error sample of frame f+3 and land in frames f+3 and f+4
(bank 0 in phase 3 of frame f+3, banks 1 to 3 in phases 0 to 2 of frame f+4). From frame f+5 on
the weights hold. When bypass falls, the estimate is subtracted again from cycle 4f + 6, and LMS
writes resume once both decimators hold seven valid inputs again. The first valid error sample
is that of frame f+8, so the first LMS write lands in phase 3 of frame f+8 (bank 0), followed by
banks 1 to 3 in frame f+9. These frames assume valid upstream and estimate samples, a valid
window and adaptation running throughout, and no lost frame.

Freeze and bypass act independently. Each order of the two gives the weights that each bit
alone gives: no LMS write lands while either is set (after the writes that the freeze drain or
the rule above lets finish), and after both are 0 the first LMS write comes in the later of the
two frames that unfreeze (refilled decimators after the clock gate opens) and the fall of bypass
(frame f+8 above) give. A single write of CONTROL = 3 or 0 changes both at the same edge.

A write of bypass during the clear sweep is accepted like any register write and takes effect at
the same cycle. The estimate is invalid during the sweep in any case, so the cancelled samples
are the upstream samples until the sweep ends, and then stay so while bypass is 1.

Resets with bypass at 1:

- ``rst_q_n`` alone: bypass reads 0 from the first cycle in which the ``clk_q`` domain is in
  reset and B takes 0 at the end of that cycle, so the estimate samples already in the mixer are
  subtracted again from the third cycle of that frame until the pass-through that the interface
  description gives under Resets. After the reset CONTROL is 0.
- ``rst_f_n``: B clears at the first ``clk_f`` edge in reset, and bypass reads 0 at once because
  the ``clk_q`` domain is in reset too. After the reset CONTROL and B are 0 and the clear sweep
  runs.
- ``rst_h_n`` alone: bypass and B keep their values. The estimate is invalid until stage 2
  refills, which changes nothing at the ports while B is 1.

A READ_REG of CONTROL whose byte comes in the first frame after ``rst_q_n`` alone ends returns 0,
and after ``rst_h_n`` alone it returns the bits held before. After ``rst_f_n`` the first word is
taken only once ``synced`` is set again, and a read then returns 0. A WRITE_REG of CONTROL whose
first byte comes in that first frame is taken as in any other frame.

LMS update
==========

The downconversion and both decimators run in real time whenever the block is out of reset and
not frozen, on a clock gated by the freeze state. The freeze control runs on the ungated clock.

Downconversion. With K in cycle u and the cosine and sine that mixed its estimate sample, three
stages give in cycle u+3

    DC_I = sat16((K_I cos + K_Q sin) >>> 13),  DC_Q = sat16((K_Q cos - K_I sin) >>> 13)

with K's residual-valid bit.

Decimator 1. S1[0..6] is a shift register, S1[0] taking DC at the end of every cycle. At the
end of a cycle with an even frame phase, D1 takes

    sat16((-S1[0] + 9 S1[2] + 16 S1[3] + 9 S1[4] - S1[6]) >>> 5)

for I and Q, valid if all seven were valid.

Decimator 2. S2[0..6] shifts in D1 at the end of every cycle with an odd frame phase. At the end
of a phase 2 cycle, D2 takes the same formula on S2, valid if all seven were valid.

Error sample. E takes D2 at the end of every phase 1 cycle, so E holds from phase 2 of frame g to
phase 1 of frame g+1. The estimate of window frame f sits at the centre coefficient of both
decimators in the error sample E of frame g = f + ALIGN. The sign error is s = (s_I, s_Q) with
s_I = -1 when E_I < 0 and +1 otherwise, and s_Q likewise.

Read-modify-write. The LMS frame g is active when the freeze control is adapting (below). For
bank b, the aligned copy of tap b (bin, basis word, ok) and the active flag are captured at the
end of the phase b cycle of frame g. The bank is read at the captured bin in the next cycle (phase
(b + 1) mod 4, only when active), its word w is returned in the cycle after, and at the end of
that cycle the write register takes E's valid bit (the error sample that made the update) and

    w3_I' = sat16(w3_I + ((s_I psi1_I + s_Q psi1_Q) >>> STEP))
    w3_Q' = sat16(w3_Q + ((s_Q psi1_I - s_I psi1_Q) >>> STEP))

and the same with w5 and psi2. The write is presented in the following cycle, phase
(b + 3) mod 4, when the captured active flag, the captured ok bit and the E valid bit kept in the
write register are 1, and ``sweeping`` and ``frame_lost`` are 0 in that cycle. For banks 2 and 3
these cycles fall in frame g+1. E still holds for bank 2's update, and bank 3's write (phase 2)
comes one cycle after E reloads, which is why the valid bit travels with the write register.
Every LMS read and write request is a single-cycle pulse, cleared by the edge that ends its
cycle, so no request stays asserted behind the closed clock gate.

Freeze. The freeze control has the states ADAPT, DRAIN and FROZEN (reset ADAPT) and decides at
the end of every phase 3 cycle:

- ADAPT with CONTROL.freeze 1: go to DRAIN. The next LMS frame is not active, so no LMS read is
  issued, while the writes of the last active frame still land (the last, bank 3, in phase 2).
- DRAIN: at the end of the next phase 2 cycle go to FROZEN (this is not a phase 3 decision).
- FROZEN with CONTROL.freeze 0: go to ADAPT, and the next LMS frame is active again.

STATUS.frozen is 1 in FROZEN, and only then are weight writes by packet accepted. The clock gate
of the downconversion, decimators and read-modify-write opens when the state is not FROZEN, so it
passes the edge at the end of the DRAIN to FROZEN transition and none after it until the state
returns to ADAPT. At the first gated edge after unfreeze every valid bit in the downconversion,
decimators and E is cleared, so no write uses a residual from before the freeze.

Weight loop latency
===================

The loop runs from a cancelled sample leaving the subtractor register to the updated weight
landing in its bank, counted to the write whose error sample takes that cancelled sample at the
centre coefficient of both decimators (samples of cycles 4f + 43 in steady state):

================================================ ============= ==============
Stage                                            Plan budget   This design
================================================ ============= ==============
downconversion                                   3             3
decimator 1, group delay and pipeline            6             5
decimator 2, group delay and pipeline            10            8
sign error and tap alignment                     2             3
wait for the bank's LMS read phase, read,        8             2 to 5
update, write
margin                                           11            16 to 19
total (cycles)                                   40            40
================================================ ============= ==============

K in cycle 4f+43 is DC in 4f+46, the centre of D1 loaded at the end of 4f+50, the centre of D2
loaded at the end of 4f+58, and in E from 4f+62 (phase 2 of frame f + 15). Bank 0 is written at
the end of 4f+63 and bank 3 at the end of 4f+66, 21 to 24 cycles after the sample left K, within
the 40-cycle limit.

Step size bound
===============

The whole loop, from the MAC read of a weight to the first MAC read that sees the update made from
it, is larger than the 40 cycles above: the read in frame f is written back in frame f + 15 or
f + 16, one cycle before the next MAC read of that bank, and seen from frame f + 16, so d = 16
updates of one weight can be in flight when the envelope stays in one bin. A sign-error update has
a fixed size, so the loop cannot diverge, but with a delay it overshoots for d updates before the
error sign turns, and settles into a limit cycle of about d steps. We bound that overshoot to a
quarter of the weight range: with the largest update of a 16-bit basis,
(abs(psi_I) + abs(psi_Q)) >>> STEP <= 2^16 >> STEP,

    (d + 1) 2^(16 - STEP) <= 2^14   gives   STEP >= 16 - log2(2^14 / 17) = 6.1

so the smallest stable STEP is STEP_MIN = 7, and STEP values below it are rejected with RANGE.
The adaptation test runs at STEP_MIN.

Adaptation figure
=================

On the model-made echo of the adaptation case (an echo generated through the block's own
estimate path from a fixed weight table, plus noise at -60 dBFS), the residual power over the last
2048 cancelled samples of the run is at least 10 dB below the power of the upstream input over
the same samples.

Implementation targets
======================

Timing is closed at SS, 0.63 V, 100 C with 5% on-chip variation, and hold also at FF. The two
modes are ``func`` and ``shift`` (scan shift with the dividers bypassed). The limits below are the
ones that the sign-off limits and the project's own checks hold the layout to.

================================== ================================================================
Item                               Limit
================================== ================================================================
setup uncertainty                  3% of each clock's period (30, 60, 120 and 300 ps)
hold uncertainty                   10 ps
insertion delay from the clock pin 350 ps for clk_f, 420 ps for clk_h and clk_q
skew                               80 ps within each clock, and between clocks at every crossing
                                   register pair
envelope and sync inputs (west)    input delay 500 ps on clk_f (the envelope is timed on clk_q)
upstream inputs (south)            input delay 450 ps
cancelled outputs (east)           output delay 550 ps, 10 fF
response outputs (west)            output delay 450 ps
other ports and the shift mode     30% of the period
Vt mix                             SLVT at most 25% of the cells, LVT unrestricted
outline                            rectangle, 2:1, long side east-west, 52% starting utilization
signal routing                     M1 to M7
static IR drop                     2% per rail, with 3.5 mW per weight bank and 1.2 mW per
                                   delay-line macro added
================================== ================================================================

Clock trees and latency budget
==============================

====== =========== ================================ ========== ======= ======= =========
Tree   Pin to root Root cells                       Tree       Cap     Skew    Total
====== =========== ================================ ========== ======= ======= =========
clk_f  10 ps       test multiplexer, 40 ps          300 ps     350 ps  80 ps   350 ps
clk_h  10 ps       divider register and mux, 95 ps  300 ps     420 ps  80 ps   405 ps
clk_q  10 ps       divider register and mux, 95 ps  300 ps     420 ps  80 ps   405 ps
====== =========== ================================ ========== ======= ======= =========

The divider registers, test multiplexers, clock gates and trunk buffers are SLVT cells, and tree
wires run on M5 and above. At every crossing register pair the divided clock arrives 0 to 70 ps
after ``clk_f``. The wide crossings (tap window into the MAC, frame sum into stage 1, stage 1
into stage 2, stage 2 into the commutator, configuration into ``clk_f``) are single-cycle
register-to-register paths with no multicycle exception. Configuration registers load by enable,
so no clock gate sits on a crossing launcher. SRAM clock pins hang on the register tree 30 to 50
ps ahead of the registers that drive them, so that the macros' input hold (50 ps, 55 ps with the
10% derate) needs few buffers, and skew including the macros stays within 80 ps.

Tree plan and margins
---------------------

The limits above leave little room once the trees are routed, so the trees are aimed inside
them with margins. Arrivals are late ones at SS and early ones at FF, each corner measured in an
OpenROAD session of its own, since a session with both corners gives a divided clock the slow
corner's source latency at the fast one too. The margins cover the movement seen between a plan
and the routed result in runs R8 and R9 (Vashka-SRC floorplan, Clock trees).

======================================= ==================== ===================================
Figure                                  Aim                  Reason
======================================= ==================== ===================================
``clk_f`` register spread, SS           40 ps or less        R9 gave 34.8 ps from the tree
                                                             builder alone
``clk_h`` register spread, SS           30 ps or less        R9 gave 24.7 ps
``clk_q`` register spread, SS           30 ps band, lifted   the field's registers hang near the
                                        to the latest        root, 30 to 50 ps before the
                                        register             crossing registers (cause below)
crossing window floor, FF               8 ps                 movement up to 5.3 ps in R9
crossing window ceiling, SS             60 ps                10 ps under the 70 ps limit
SS ceiling less 1.7 times FF floor      48 ps or less        a margin of 8 ps at both ends
macro pin lead, SS                      38 ps on the mean    8 ps above the 30 ps floor; the lead
                                        of the drivers       moved 14 ps in R9
``clk_q`` skew with the register files  70 ps or less        the lead is cut back to keep it,
                                                             10 ps under the 80 ps limit
``scan_clk`` span over all three trees  70 ps or less        the widest tree (``clk_q`` with its
                                                             pins) sets the floor
test leg of ``clk_h``                   two LVT BUFx2        about 36 ps at SS and 20 ps at FF
test leg of ``clk_q``                   three LVT BUFx2      about 54 ps at SS and 30 ps at FF
======================================= ==================== ===================================

The ``clk_q`` registers spread because they sit in two places. About 1,900 of them (delay line,
ingress, basis generator and most of the tap window) lie in the delay-line field near the root
of their tree, while the crossing registers of the tap window and stage 1 sit by the MAC at the
far end of it. In run R9 the first group arrived at 300 to 315 ps and the second at 320 to
346 ps at SS, and the crossing window's delay steps lifted the second group to 352 ps. The
register-file pins lead the first group, so the skew of ``clk_q`` with its pins spanned both
groups and the lead (80.9 ps). The clock trim now lifts the field's leaves into the band under
the latest ``clk_q`` register, and their pins follow them.

A root offset cannot hold the crossing window at both corners, because delays grow about 1.7
times from FF to SS. A step that lifts the FF floor by m raises the SS ceiling by about 1.7 m,
so with a margin m at both ends the latest SS offset less 1.7 times the earliest FF offset must
stay under 70 - 2.7 m. The trim therefore steps each crossing leaf on its own pairs, with the
smallest step that brings them into the window at both corners. The steps are a slower leaf
buffer (measured in place), a copy of the leaf buffer, or a delay cell and a copy.

In the shift mode ``scan_clk`` feeds all three trees through the test multiplexers and the
dividers are bypassed, so the divided trees lose the divider register and its inverter. In
run R9, without test legs, they reached their registers 38.6 and 72.3 ps before the ``clk_f``
tree at SS (26.3 and 38.0 ps at FF), and the span under ``scan_clk`` was 142.4 ps at SS and
87.9 ps at FF. The legs are chosen to line the divided trees up with ``clk_f`` under
``scan_clk``, not to copy their functional offsets, which would leave a span of about 92 ps at
SS. The ``clk_q`` leg allows for the trim's lift of about 20 ps at SS.

No run has met the lead and the window from the tree builder and the placement parasitics
alone, so a post-route clock trim is part of the flow. It is planned on arrivals measured with
the routed parasitics, and hold is repaired in the same round. After the last hold repair a pin
trim swaps the buffer and delay cell of any SRAM clock pin whose lead lies outside 33 to 47 ps
between their SLVT and LVT versions, which keep the footprint, so the routing stands. The
clock report that judges the layout reads the final database, after the last change.

Floorplan
=========

The data flows west to east and the die is cut into three fields in that order: the delay-line
field with its sixteen register files in two rows of eight along the north and south edges, the
weighting field with the four banks as mirrored pairs on the north and south edges and the MAC
between them, and the output field with the interpolators, NCO, mixer, subtractor and LMS. Field
widths come from the synthesized area of the units in each, so that no field's cell density
exceeds about 60% at placement. The outline is a 2:1 rectangle with the long side east-west,
sized for a starting utilization of 52%, and it is fixed at RTL freeze. The derivation and the
numbers of the current run are in the floorplan notes (Vashka-SRC floorplan).

Test
====

Every functional register is a scan flop. The reset synchronisers, the divider (``cnt``,
``clk_h_div``, ``clk_q_div``, ``frame_phase``, ``hold``, ``lost_count``), ``sync_r`` and
``synced`` are not scanned. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, balanced to
within 10% in length and ordered by location, with a lockup latch wherever a chain changes clock
tree. In the RTL ``scan_out`` is tied low. The design is one flat level, so flat timing across a
hierarchy does not apply.
