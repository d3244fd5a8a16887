====================
Vashka-SRC interface
====================

Vashka-SRC takes the downstream complex envelope at 250 MS/s on its west edge, with configuration
packets interleaved on the same port, and the received upstream samples at 1 GS/s on its south
edge. It subtracts its estimate of the amplifier's regrowth from every upstream sample and puts
the cancelled samples out on the east edge, one per ``clk_f`` cycle. Packet responses leave on a
byte-wide port on the west edge. What the block computes is defined in the specification
(Vashka-SRC specification), and the reference model follows it bit for bit. Here we describe what
is seen at the ports and through the registers.

Timing terms
============

Every synchronous port is sampled or driven at a rising edge of ``clk_f``, and the divided clocks
``clk_h`` and ``clk_q`` rise only at rising edges of ``clk_f``. A cycle is the interval between two
rising edges of ``clk_f``. A value driven during cycle t is sampled by the edge that ends cycle t,
and a register loaded at that edge shows the new value in cycle t + 1. A frame is the run of
cycles from one ``clk_q`` rising edge to the next, and its cycles have the frame phases 0 to 3. We
count cycle 4k as phase 0 of frame k. A frame is exactly four cycles long except around a resync
(see `Sync and lost frames`_), and the cycle numbers on this page assume that no stretch falls in
between.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 5 7 18 20 14 14

   * - Port
     - Dir
     - Width
     - Clock at the boundary
     - Edge of the die
     - Budget
     - Driver or load
   * - ``clk_f``
     - in
     - 1
     - clock, 1.0 GHz
     - north, between the delay-line and weighting fields
     -
     - BUFx4_ASAP7_75t_L
   * - ``scan_clk``
     - in
     - 1
     - clock, 100 MHz, shift only
     - north, next to ``clk_f``
     -
     - BUFx4_ASAP7_75t_L
   * - ``rst_f_n``, ``rst_h_n``, ``rst_q_n``
     - in
     - 1 each
     - asynchronous, active low
     - north
     - see `Resets`_
     - BUFx4_ASAP7_75t_L
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static (0 in func, 1 in shift)
     - north
     -
     - BUFx4_ASAP7_75t_L
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - north
     - input 30% of the period
     - BUFx4_ASAP7_75t_L
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - north
     - output 30% of the period
     - 4 fF
   * - ``sync_in``
     - in
     - 1
     - ``clk_f``
     - west
     - input 500 ps
     - BUFx4_ASAP7_75t_L
   * - ``env_i``, ``env_q``
     - in
     - 12 each
     - ``clk_q``
     - west
     - input 500 ps
     - BUFx4_ASAP7_75t_L
   * - ``env_valid``, ``env_cfg``
     - in
     - 1 each
     - ``clk_q``
     - west
     - input 500 ps
     - BUFx4_ASAP7_75t_L
   * - ``rsp_data``
     - out
     - 8
     - ``clk_q``
     - west
     - output 450 ps
     - 4 fF
   * - ``rsp_valid``
     - out
     - 1
     - ``clk_q``
     - west
     - output 450 ps
     - 4 fF
   * - ``us_i``, ``us_q``
     - in
     - 14 each
     - ``clk_f``
     - south, eastern half
     - input 450 ps
     - BUFx4_ASAP7_75t_L
   * - ``us_valid``
     - in
     - 1
     - ``clk_f``
     - south, eastern half
     - input 450 ps
     - BUFx4_ASAP7_75t_L
   * - ``cancel_i``, ``cancel_q``
     - out
     - 14 each
     - ``clk_f``
     - east, southern half
     - output 550 ps
     - 10 fF
   * - ``cancel_valid``
     - out
     - 1
     - ``clk_f``
     - east, southern half
     - output 550 ps
     - 10 fF

Every port is a scalar or a packed vector. The budgets of the functional ports apply in the
functional mode, and minimum input and output delays are 0. In the shift mode every port is timed
on ``scan_clk`` with 30% of its period. The envelope and response ports are timed on ``clk_q``,
whose rising edge is the ``clk_f`` edge that starts phase 0. The envelope source changes its words
only in the phase 0 cycle and holds them for the four cycles of the frame.

Envelope port
=============

The port register takes ``env_i``, ``env_q``, ``env_valid`` and ``env_cfg`` at every ``clk_q``
edge, together with the ``synced`` flag from the clock unit (see `Sync and lost frames`_). A word
driven during frame k - 1 therefore sits in the port register in frame k, and we number the word
by that frame.

============= =========== ========== =======================================================
``env_valid`` ``env_cfg`` ``synced`` Word in frame k
============= =========== ========== =======================================================
0             any         any        empty slot, sample x[k] = (0, 0)
1             0           1          envelope sample, x[k] = (``env_i``, ``env_q``)
1             1           1          configuration word carrying one packet byte, x[k] = (0, 0)
1             any         0          ignored, x[k] = (0, 0)
============= =========== ========== =======================================================

Every slot that does not carry an envelope sample enters the delay line as a zero sample, so the
delay line stays in real time however samples and packet bytes are mixed. Envelope values are
12-bit two's complement with a scale of 1/2048.

A configuration word carries its byte in ``env_i[7:0]``. Bit ``env_i[8]`` is the start bit, which
is 1 on the first byte of a packet and 0 on every other byte. The other bits of ``env_i`` and all
of ``env_q`` are ignored. Words taken before ``synced`` is set are neither samples nor packet
bytes, and they set no status bit.

Upstream and cancelled samples
==============================

The upstream port register takes ``us_i``, ``us_q`` and ``us_valid`` at every ``clk_f`` edge, and
the output register forms the cancelled sample at the next edge. An upstream sample driven during
cycle t is therefore on ``cancel_i`` and ``cancel_q`` in cycle t + 2 as

    cancel = sat14(us - (M >>> 2))

for I and Q, where M is the mixed 16-bit estimate. When the estimate sample is invalid, M is taken
as 0 and the upstream sample passes unchanged. ``cancel_valid`` in cycle t + 2 is ``us_valid``
from cycle t, forced low while the ``clk_f`` domain is in reset. It does not depend on whether an
estimate was subtracted. Upstream and cancelled values are 14-bit two's complement with a scale of
1/8192.

The estimate is invalid, and the upstream samples pass unchanged, until the delay line and tap
window have filled (STATUS bit 2), while the clear sweep runs after ``rst_f_n``, in and after lost
frames, and after ``rst_h_n`` or ``rst_q_n`` until the pipelines refill. The window is
valid once D + 4 entries have been written since the last restart of the delay line and D has
been unchanged for four frames.

Envelope to cancelled sample
----------------------------

An envelope word in the port register of frame k reaches the cancelled output through tap p (0 to
TAPS - 1, where TAPS is 4), with delay D, in cycle

    4k + 87 + 4(D + p)

and is subtracted from the upstream sample driven in cycle 4k + 85 + 4(D + p). The figure follows
from the specification's own cycle numbers. Tap p in frame f holds psi(x[f - 11 - D - p]), so the
word is in the window of frame f = k + 11 + D + p, and the frame sum of window frame f is on
``cancel_i`` and ``cancel_q`` in cycle 4f + 43. For example, with D = 2 an envelope word in the
port register of frame 100 meets tap 0 in frame 113 and appears in cycle 495, and through tap 3 in
cycle 507. In the cycle given by the formula the estimate sample is the frame sum itself, which
the A branches of both interpolators pass unchanged. The interpolated samples in the neighbouring
cycles depend on the word as well.

Packet protocol
===============

Packets travel as configuration words, one byte per frame. The packet parser consumes the word of
frame k at the edge that ends frame k. Its states and what a consumed word does in each:

============ ==================================================================================
State        Consumed configuration word
============ ==================================================================================
IDLE         A start byte begins a packet. A byte without start is discarded and sets
             STATUS.framing.
RECEIVE      A byte without start is the next byte of the packet. A start byte discards the
             partial packet, sets STATUS.truncated and begins a new packet with this byte.
WAIT_BANK    Any word is discarded and sets STATUS.overrun.
RESPOND      Any word is discarded and sets STATUS.overrun.
============ ==================================================================================

The opcode is the high nibble of the first byte and sets the length of the packet. Values of more
than one byte follow lowest byte first.

====== ============== ===== ===================================================================
Opcode Command        Bytes Contents after the opcode
====== ============== ===== ===================================================================
0x1    WRITE_REG      5     register address in bits 3:0 of the first byte, then 4 data bytes
0x2    READ_REG       1     register address in bits 3:0 of the first byte
0x3    WRITE_WEIGHT   10    bank in bits 1:0 of the first byte and zero in bits 3:2, then the
                            bin, then the 8 bytes of the bank word
0x4    READ_WEIGHT    2     bank in bits 1:0 of the first byte and zero in bits 3:2, then the
                            bin
other  (none)         1     answered with BAD_OPCODE
====== ============== ===== ===================================================================

A bank word packs four 16-bit weights, with a scale of 1/16384 (range -2 to 2).

===== ======
Bits  Weight
===== ======
15:0  w3 I
31:16 w3 Q
47:32 w5 I
63:48 w5 Q
===== ======

For example, a READ_REG of STATUS is the single configuration word ``env_i`` = 0x122 (start bit,
opcode 2, address 2).

Status and checks
-----------------

====== ============ ============================================================================
Status Name         Meaning
====== ============ ============================================================================
0      OK
1      BAD_OPCODE   unknown opcode
2      BAD_ADDRESS  register address not in the map, bank not below TAPS, or bits 3:2 of the
                    first byte not zero in a bank command
3      RANGE        value outside the register's legal range, and the register keeps its value
4      NOT_FROZEN   weight write while adaptation is not frozen
5      BUSY         bank command while the clear sweep runs
6      READ_ONLY    write to ID or STATUS
====== ============ ============================================================================

The checks are made in this order: the address, then BUSY, then NOT_FROZEN for bank commands, or
RANGE and READ_ONLY for register writes. Only the first failing check is reported, so a weight
write during the clear sweep is answered BUSY even when adaptation is not frozen. Register
commands are never answered BUSY.

Responses
---------

The first response byte is always the opcode in the high nibble and the status in the low nibble
(0x20 for a successful READ_REG). A successful READ_REG sends five bytes, the status byte and then
the register lowest byte first. A successful READ_WEIGHT sends nine, the status byte and then the
bank word lowest byte first. Every other response is the status byte alone.

A packet completes at the edge that consumes its last byte. Register commands and rejected
commands are executed at that edge, and their response starts there. A valid bank command sets a
bank request at that edge and the parser waits in WAIT_BANK. The access is made in the bank's next
configuration slot (see `Contention and ordering`_), and the response starts at the first
``clk_q`` edge at which the parser sees the access done. With the last byte in the port register
of frame k, the first response byte is on ``rsp_data`` in this frame:

============================================= ==============
Command                                       First byte in
============================================= ==============
register command or rejected command          frame k + 1
bank command on bank 2                        frame k + 2
bank command on bank 0, 1 or 3                frame k + 3
============================================= ==============

The bank figures hold when no lost frame delays the access. The parser sees the access done
through the hand-off register, which takes ``clk_f`` status once a frame at the end of phase 2. The response register puts out one
byte per frame with ``rsp_valid`` high, in consecutive frames. The edge that ends the frame of the
last byte clears ``rsp_valid`` and returns the parser to IDLE. ``rsp_data`` resets to 0 and
keeps the last byte sent while ``rsp_valid`` is low.

Only one packet may be outstanding. The first word of the next packet may be driven in the frame
in which the last response byte is on ``rsp_data``, so that it sits in the port register in the
frame after it. For the READ_REG of STATUS above in frame k, the response occupies frames k + 1 to
k + 5 and the next packet may start in the port register of frame k + 6. A word consumed while the
parser is in WAIT_BANK or RESPOND is discarded and sets STATUS.overrun (see
`Contention and ordering`_).

Registers
=========

======= ========= ====== ============ ===================================================
Address Name      Access Reset        Contents and legal range
======= ========= ====== ============ ===================================================
0x0     ID        RO     0x53524301   block identifier
0x1     CONTROL   RW     0            bit 0 freeze request, bit 1 bypass, bits 31:2 zero
0x2     STATUS    RO     see below    status bits below, bits 31:7 zero
0x3     NCO_FREQ  RW     0            phase increment per ``clk_f`` cycle, any value,
                                      2^32 = 1 GHz
0x4     DELAY     RW     2            delay D in samples, 2 to 1000
0x5     STEP      RW     10           step size mu = 2^-STEP, 7 to 15
======= ========= ====== ============ ===================================================

Addresses 0x6 to 0xF are not in the map. Written values are compared as 32-bit unsigned numbers,
and a value outside its range is answered RANGE. A written value is in the register from the frame
after the completion edge, and the ``clk_f`` logic uses it from the first cycle of that frame.

==== =============== ==================================================================
Bit  STATUS          Meaning
==== =============== ==================================================================
0    frozen          adaptation is frozen and weight writes are accepted
1    sweeping        the clear sweep runs and bank commands are answered BUSY
2    window valid    the tap window holds valid entries
3    synced          a sync pulse has been seen since ``rst_f_n`` was released
4    overrun         sticky, a word was consumed while the parser was busy
5    truncated       sticky, a start byte cut a partial packet
6    framing         sticky, a byte without start was consumed in IDLE
==== =============== ==================================================================

Bits 0, 1 and 3 are taken from the ``clk_f`` logic and bit 2 from the tap window at the edge that
executes the READ_REG. The sticky bits are set at the edge that consumes the offending word and
cleared by the edge that executes a READ_REG of STATUS, which returns their values from before that
edge. An event at that
same edge keeps its bit set.

Writing 1 to CONTROL bit 0 freezes adaptation at the end of the frame in which the new value
takes effect, and STATUS.frozen rises once the LMS writes in flight have landed (see
`Freeze with updates in flight`_). If the write to CONTROL completes at the edge that ends frame
k, STATUS.frozen reads 1 at every edge from the one that ends frame k + 3. A sender that waits
for the response and then reads STATUS may therefore see 0 once and has to poll. Writing 0 returns the block to adapting at the end of the
frame in which the new value takes effect. The LMS writes start again once the decimators have
refilled with new residuals, because their valid bits are cleared at unfreeze.

Writing 1 to CONTROL bit 1 (bypass, release 1.3) passes the upstream samples through
uncancelled and holds the weights. If the write completes at the edge that ends frame k,
``cancel_i`` and ``cancel_q`` carry the upstream samples unchanged from the third cycle of frame
k + 1 (cycle 4k + 6 counted as in the specification), and ``cancel_valid`` keeps following
``us_valid``. The LMS writes already under way end in frame k + 4, and from frame k + 5 the
weights keep their values, so a READ_WEIGHT returns the same word for as long as bypass stays 1.
Writing 0 subtracts the estimate again from the third cycle of frame k + 1, and the first LMS
write after it lands in frame k + 8. Bypass is held in the ``clk_q`` domain and captured by one
register beside the subtractor, which is why it acts one cycle after the other configuration
registers. A READ_REG of CONTROL returns both bits. In release 1.2, which has no bypass bit, a
write with any of bits 31:1 set is answered RANGE.

Sync and lost frames
====================

A sync pulse is one cycle of ``sync_in`` high. A pulse driven in cycle t asks for a ``clk_q``
rising edge at the start of cycle t + 3, or at any multiple of four cycles later. A pulse that
agrees with the running phase changes nothing, so the chip may repeat it. A pulse that disagrees
holds the frame phase for one, two or three cycles, so that frame is five to seven cycles long.
Either way the next ``clk_q`` rising edge comes at the start of cycle t + 3 or t + 7, and every
fourth cycle after it. No clock phase is ever shortened. A pulse that holds the phase for n
cycles makes the block ignore pulses driven in the n - 1 cycles after it. A later pulse is judged
like any other.

For a pulse driven in cycle t that disagrees, the lost frames run from cycle t + 2 to the end of
the fourth frame after the stretched one. Bank accesses presented before cycle t + 2 are made, and
estimate samples are still subtracted up to the cancelled sample of cycle t + 8. In a lost frame no
bank write
is made, whether by LMS, by packet or by the clear sweep, the estimate is invalid and the clear
sweep does not advance. The delay line restarts its fill count and the tap window loses its valid
entries, so no window is valid until D + 4 entries written after the stretch are in the delay
line, and the cancelled output passes the upstream samples until then. The ``clk_q`` ports keep
working through lost frames, one word and one response byte per frame, and a stretched frame simply
holds them longer.

``synced`` is set at the edge after the one that samples ``sync_in`` high, and it stays set until
the next ``rst_f_n``. Envelope and configuration words are taken only at ``clk_q`` edges that see it
set, and the first that does is the ``clk_q`` edge at the start of cycle t + 7, or the first
``clk_q`` edge out of reset if that is later. ``sync_in`` is sampled only at edges out of reset, so
after ``rst_f_n`` a pulse counts only if it is sampled at edge e + 2 or later (see `Resets`_).

Resets
======

Each clock domain has its own reset pin, active low.

=========== ============= =====================================================================
Reset       Minimum       Clears
=========== ============= =====================================================================
``rst_f_n`` 4 ``clk_f``   the divider and all ``clk_f`` logic, restarts the clear sweep (every
            cycles        bank zeroed in 256 sweep frames) and also resets the ``clk_h`` and
                          ``clk_q`` domains, whose clocks stop low while it is held
``rst_h_n`` 2 ``clk_h``   interpolator stage 2 and the commutator of stage 1
            periods
``rst_q_n`` 2 ``clk_q``   ingress, packet parser, configuration registers and sticky status
            periods       bits, basis generator, delay-line pointers and fill count, tap
                          window, the branches of interpolator stage 1
=========== ============= =====================================================================

The minimum lengths are counted in periods of the domain's own running clock, which gives its
synchroniser two sampling edges with the pin low. They also clear every pipeline and handshake.
A domain is in reset while its synchronised reset is low. For ``rst_f_n`` that begins as the pin
falls. For ``rst_h_n`` or ``rst_q_n`` alone it begins at the second edge of the domain's clock
that samples the pin low. It always ends at the second edge of the domain's clock that samples the
pin high. Every edge of the domain's clock after the reset begins, up to and including the edge
that ends it, clears the domain's logic, and the first transfer is taken at the next edge. No port
takes a transfer while the logic behind it is in reset.

``cancel_valid`` and ``rsp_valid`` are forced low while their domain is in reset, including while
its clock is stopped. Under ``rst_f_n`` both fall as the pin falls, without waiting for an edge.
``cancel_i`` and ``cancel_q`` keep following the subtractor's output register, which then
passes the upstream samples, and ``rsp_data`` is cleared to 0 by the ``clk_q`` domain's reset.

After ``rst_f_n`` the divider always restarts at the same phase. With e the first ``clk_f`` edge
that samples ``rst_f_n`` high, the release runs as follows when no sync pulse stretches a frame:

======== ==========================================================================================
Edge     Event
======== ==========================================================================================
e + 1    the ``clk_f`` domain leaves reset
e + 2    first ``clk_f`` edge out of reset, the first upstream sample and ``sync_in`` are taken,
         and ``clk_h`` and ``clk_q`` rise for the first time (phase 0 of frame 0)
e + 3    ``cancel_valid`` can be high from here, carrying the upstream sample taken at e + 2
e + 4    the ``clk_h`` domain leaves reset
e + 6    the ``clk_q`` domain leaves reset
e + 10   first ``clk_q`` edge out of reset, the first envelope or configuration word can be taken,
         provided that ``synced`` is set
======== ==========================================================================================

The clear sweep then zeroes every bank in 256 sweep frames, longer if lost frames spoil some of
them. While it runs the estimate is forced to zero and invalid and bank commands are answered
BUSY. STATUS.sweeping shows when it has ended. The freeze control returns to adapting.

A reset of one domain alone has these effects on the others:

- ``rst_h_n`` alone makes the estimate invalid until stage 2 has refilled, so no LMS write uses
  it. ``cancel_i`` and ``cancel_q`` keep passing the upstream samples, and ``cancel_valid`` keeps
  following ``us_valid``. Packets are not affected.
- ``rst_q_n`` alone returns the configuration to its reset values and primes the delay line again,
  and the estimate is invalid meanwhile. With CONTROL back to 0, a frozen block returns to
  adapting at the next frame boundary. ``cancel_valid`` keeps following ``us_valid``. Packets are
  treated as described in `Contention and ordering`_.

Estimate samples already in the mixer when the domain enters reset are still subtracted, the last
on ``cancel_i`` and ``cancel_q`` in cycle r + 6, where r is the first cycle in reset. From cycle
r + 7 the upstream samples pass unchanged until the pipelines have refilled.

With bypass at 1, ``rst_q_n`` alone clears it: bypass reads 0 from the first cycle in which the
``clk_q`` domain is in reset, so the estimate samples already in the mixer are subtracted from
the third cycle of that frame up to cycle r + 6, and CONTROL reads 0 after the reset. ``rst_f_n``
clears bypass and its capture register, and CONTROL reads 0 once words are taken again.
``rst_h_n`` alone keeps bypass, and a READ_REG of CONTROL in the first frame after it returns the
bits held before.

Scan
====

Every functional register is a scan flop. The reset synchronisers, the divider (``cnt``,
``clk_h_div``, ``clk_q_div``, ``frame_phase``, ``hold``, ``lost_count``), ``sync_r`` and
``synced`` are not scanned. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. They are
balanced to within 10% in length, ordered by location, and carry a lockup latch wherever a chain
passes from one clock tree to another.

===== ============= =========== ============================================================
Mode  ``test_mode`` ``scan_en`` Clocks
===== ============= =========== ============================================================
func  0             0           ``clk_f`` from its pin, ``clk_h`` and ``clk_q`` from the divider
shift 1             1           all three trees from ``scan_clk`` through the test multiplexers
===== ============= =========== ============================================================

In the RTL ``scan_out`` is tied low, because the chains are stitched in the layout flow.

Contention and ordering
=======================

Requests meet on the weight banks, the delay line and the packet parser. Every case below has a
fixed outcome except one, a bank access cut by a reset, which may or may not have been made.

Weight banks
------------

Each weight bank is a single-port SRAM on ``clk_f``. A request is presented during a cycle and
taken by the bank at the edge that ends it, and read data is valid in the next cycle. Bank b is
offered one kind of access in each frame phase:

================= ==============================================================================
Phase             Access to bank b
================= ==============================================================================
b                 MAC read at tap b's bin
(b + 1) mod 4     LMS read
(b + 2) mod 4     configuration slot, a clear-sweep write, else a pending packet read or write
(b + 3) mod 4     LMS write
================= ==============================================================================

In every cycle the four banks serve four different requests, so the MAC read, the LMS read, the
LMS write, a packet read, a packet write and the clear sweep never meet on one bank in one cycle,
let alone on one bin. Every read returns the word as left by all writes presented in earlier
cycles:

- The MAC read sees the LMS write made in the cycle before it.
- The LMS read sees the LMS write two cycles before it, so successive updates of one bin build on
  each other.
- A packet read returns the word before the LMS write in the next cycle, and after every earlier
  one. While the block adapts, that word can change one cycle later.
- A packet write is accepted only while STATUS.frozen is 1, when no LMS read or write is issued,
  so it can never fall between the LMS read and the LMS write of one bin. The next MAC read sees
  it.
- The clear sweep and a packet access share the configuration slot, but bank commands are
  answered BUSY while the sweep runs, and only ``rst_f_n`` starts a sweep, which also clears any
  pending request. While the sweep runs no LMS write is issued and the frame sum is forced to zero.

Delay line
----------

In frame g the basis word of the frame is written at the write pointer, and the read address is the
write pointer less D. Because D is at least 2, at least one frame separates the write of an address
from its read, so every read returns the word written D frames earlier, psi[g - D]. For D below 64
the read and the write of a frame can fall in one macro, on different words, which the two ports of
the macro serve in the same frame. The oldest tap at D = 1000 is 1003 entries behind the write,
inside the 1024 entries. Reads of entries not written since the last restart are never used,
because the window is invalid until D + 4 entries have been written.

Packet cut by a reset
---------------------

- ``rst_q_n`` alone, or ``rst_f_n``, clears the parser, the bank request and the response
  register. A partial packet is lost, and a completed packet that has not finished its response
  gets no further bytes. A bank access requested by a packet that the reset cuts may or may not
  have been done, and it gets no response. After ``rst_f_n`` the clear sweep zeroes the banks in
  any case.
- ``rst_h_n`` alone does not touch the packet logic, and packets continue.

Resync during a packet
----------------------

The parser keeps receiving and responding through lost frames. A bank access that falls in a lost
frame stays pending and is made in the first configuration slot of its bank in a good frame, and
the response follows the access. A weight write is therefore never dropped silently by a resync.

Freeze with updates in flight
-----------------------------

When the freeze request is seen, the next LMS frame issues no reads, while the writes of the last
active frame still land, the last one (bank 3) in phase 2. Only then does STATUS.frozen rise. A
weight write by packet therefore always follows the last LMS write and is never overwritten by it.

Freeze and bypass
-----------------

The two CONTROL bits act independently, whatever the order of the writes that set and clear them,
and a write of CONTROL = 3 or 0 changes both at one edge. No LMS write lands while either bit is
set, apart from the writes already under way when it was set. Once both are 0, the first LMS
write comes in the later of the frames that each bit alone would give: after unfreeze, when the
decimators have refilled, and after bypass falls, in frame k + 8. A write of bypass during the
clear sweep is accepted and takes effect at the same cycle as at any other time. The estimate is
invalid while the sweep runs, so the cancelled output passes the upstream samples until it ends
and, with bypass at 1, after it.

Second packet during a response
-------------------------------

A packet whose words are consumed while the parser is in WAIT_BANK or RESPOND is dropped whole.
Each word consumed while the parser is busy sets STATUS.overrun. If the parser returns to IDLE
before the dropped packet has ended, its remaining bytes have no start bit, so they are discarded
too and set STATUS.framing. The packet being answered is not affected.

Start byte in mid-packet
------------------------

A start byte consumed in RECEIVE discards the partial packet, sets STATUS.truncated and begins a
new packet with that byte. The discarded packet gets no response.

Payload bytes after a reset
---------------------------

After a reset of the ``clk_q`` domain the parser is in IDLE. Bytes of a packet that the reset cut
have no start bit, so each one is discarded and sets STATUS.framing, until a start byte begins the
next packet.
