============================
Vashka-SRC integration notes
============================

Vashka-SRC is the spectral-regrowth canceller for one coax leg of the full-duplex node, and the
chip holds four of them. Each is one flat block, ``vashka_src``, hardened on ASAP7 with 20 SRAM
macros (16 ``fakeregfile_64x64`` for the delay line and 4 ``fakeram_256x64`` weight banks) in a
245.16 x 122.58 um outline. It runs on one clock pin, ``clk_f`` at 1.0 GHz, and divides it on the
block into ``clk_h`` (500 MHz) and ``clk_q`` (250 MHz). Data flows west to east, from the envelope
port on the west edge to the cancelled samples on the east edge, with the upstream samples
entering on the south edge. What is seen at every port and in which cycle is in the interface
description (Vashka-SRC interface). These notes cover what the chip team receives with the block
and what it must provide to place, clock, reset, power and test it.

Unless a figure names another run, the figures on this page come from run R12, the database of
release 1.2, and the committed views are built from it. Release 1.2 changed no RTL, floorplan,
pin or scan chain, so the pin positions and chain lengths named for R10b (release 1.1) hold
for R12.

Release 1.4
===========

Release 1.4 is release 1.2 with two changes of function. It adds CONTROL bit 1 ``bypass``, first
delivered in release 1.3: with it set, the cancelled output carries the upstream samples
unchanged and the weights hold, for bring-up and for a leg whose downstream amplifier is off
(Vashka-SRC interface, Registers; Vashka-SRC specification, Bypass). Software that wrote
CONTROL = 2 to release 1.2 got RANGE and no change, while release 1.4 sets ``bypass``; any of
bits 31:2 still gives RANGE. It also mends two reset faults of releases 1.2 and 1.3 at the
cancelled output:

- After ``rst_f_n``, or at power-up, a basis word from before the reset (or from the flops'
  start state) could reach the output through tap 3 when the window first filled. The basis
  generator now clears with the ``clk_q`` domain.
- After ``rst_q_n`` alone, estimate samples mixed at the stopped NCO phase were subtracted for
  eight more cycles. The last estimate subtracted is now the one already in the mixer when the
  domain enters reset (Vashka-SRC interface, Resets).

Everything else at the ports is as in release 1.2.

Release 1.4 is a layout of its own, built by release 1.2's flow from the patched RTL with release
1.2's die, core, macro places and pins (run R15), and then given a clock mend on its final
database: two clock copy buffers, LVT in place of SLVT on 20 clock buffers, and 154 more hold
buffers (run R16). What integration takes anew:

- the Liberty models at both corners and the SDC views of both modes, in ``views/eco/``;
- the netlist, the SPEF and the GDS, built by ``make signoff`` into ``build/eco/views/``;
- the scan chains: seven of 725 flops and one of 724, each in this layout's own order (Scan);
- the clock insertion figures of the pin table (``views/eco/vashka_src.pins``).

The LEF and the pin rows of the pin table are release 1.2's byte for byte (``make
eco-pins-check``), so the block's footprint, pins and pin order stay as placed. Release 1.2 is
still built by ``make signoff`` and keeps its views in ``views/``. Release 1.3 is built by
``make signoff`` at commit f6851d4.

Hand-off views
==============

``make views`` builds every view from the flow's final database into ``build/views/``, and
``make views-check`` reads them back. The files marked as committed are kept in ``views/`` and are
regenerated whenever the database changes. Each of them says on its first line that ``make views``
generated it, and none holds a date, a host name or a path of the build machine, so two builds
from one database give identical files.

======================================= ========================= =========== ==========================================
View                                    File                      Committed   Made by
======================================= ========================= =========== ==========================================
layout                                  ``vashka_src.gds``        no          copy of the flow's final GDS
abstract                                ``vashka_src.lef``        yes         OpenROAD ``write_abstract_lef``, then the
                                                                              obstructions below
timing model, slow corner (SS, 0.63 V)  ``vashka_src_slow.lib``   yes         OpenSTA ``write_timing_model``
timing model, fast corner (FF, 0.77 V)  ``vashka_src_fast.lib``   yes         OpenSTA ``write_timing_model``
netlist                                 ``vashka_src.v``          no          copy of the flow's final netlist
parasitics                              ``vashka_src.spef``       no          copy of the flow's final SPEF
constraints, functional mode            ``vashka_src_func.sdc``   yes         OpenSTA ``write_sdc``
constraints, scan shift mode            ``vashka_src_shift.sdc``  yes         OpenSTA ``write_sdc``
pin order and clock insertion delay     ``vashka_src.pins``       yes         read from the final database
======================================= ========================= =========== ==========================================

Abstract
--------

The LEF gives the outline, every signal pin with its layer and shape, and the two supply pins.
M1 to M7 are obstructed over the whole outline, because the block routes signals on M2 to M7. The
power grid of the block continues on M8 and M9. Its M8 straps (1.6 um wide, one VDD and one VSS in
every 10.8 um) are listed as obstructions, and its M9 straps are the ``VDD`` and ``VSS`` pins, 11
of each, 1.6 um wide on a 21.6 um pitch. The chip grid connects to the block on the M9 straps, and
chip signals may cross the block on M8 and M9 clear of the straps. Signal pins are on M5 on the
north and south edges and on M4 on the east and west edges.

Timing models
-------------

The timing models hold the functional mode, one corner each, and each corner is written in an
analysis of its own. With both corners loaded, ``write_timing_model`` gives the fast model the
slow clock-to-output delays (505 ps instead of 309 ps on ``cancel_valid``, seen on run R8). They are made from the routed netlist and its parasitics with the functional constraints
less ``set_driving_cell``, because ``write_timing_model`` would otherwise count the driver of the
``clk_f`` port into every arc. Inputs are taken with an ideal edge, and the models carry no
on-chip variation derate and no clock uncertainty, which the chip applies itself.

Every arc refers to the rising edge of ``clk_f``: setup and hold arcs on the inputs and
clock-to-output arcs on the outputs. ``test_mode``, ``scan_en`` and ``scan_clk`` are held at 0 in
the functional mode and have no arcs. In the release 1.2 flow ``scan_in`` has none either, because
it reaches only SI pins, whose checks its functional constraints drop, and its timing is then in
the shift mode's SDC. Release 1.1's views still gave ``scan_in`` its arcs.
``write_timing_model`` only makes arcs against clocks that are defined on a port, so the ports that
the block times on ``clk_h`` or ``clk_q`` got none at first. The model is therefore written twice,
the second time with ``clk_h`` and ``clk_q`` also defined on the ``clk_f`` pin, and the arcs of
both are merged. Where both models have an arc, the script requires them to agree. The arcs of a
port on ``clk_q`` count from the ``clk_f`` edge at which ``clk_q`` rises (see `Divided clocks and
the sync pulse`_).

The ``clk_f`` pin carries the tool's min and max clock tree path arcs, which span every ``clk_f``
sink including the divider registers near the pin. The insertion delay of ``clk_h`` and ``clk_q``, which are made inside, cannot be given as an
arc, so each model states all three clocks in its header comment. The clock-to-output arcs include the insertion
delay. OpenSTA takes the clock tree path back out of them while the clock is ideal, so the block
must be timed with a propagated ``clk_f``.

The resets have setup (recovery) arcs into their synchronisers and no hold arcs. The block's own
constraints treat them as asynchronous (see `Resets`_).

Netlist and parasitics
----------------------

The netlist is flat, as the block is one level. The kit has one set of extraction rules, which the
flow uses for its one extraction, so the single SPEF serves the slow and the fast corner alike.

Constraints
-----------

The two SDC files are the constraints that the block is signed off with, as OpenSTA reads them on
the final database. Every value is resolved to a number, and nothing is sourced from the build
machine. They define ``clk_f`` on its pin, ``clk_h`` and ``clk_q`` as generated clocks on the
outputs of their test multiplexers, and ``scan_clk`` in the shift mode, with the port budgets of
the interface description, the derates, the case analysis and the reset exceptions. From release
1.2 on, the functional file also sets a false path to the SI pin of every scan flop, because the
kit's SI checks do not depend on SE (release 1.1's files did not). With ``scan_en``
at 0 no SI pin reaches a register, which ``make si-proof`` proves on the routed netlist, and the
shift file times every SI pin. A chip that times the block flat must keep that exception, or it
will see a hold check on every scan hop in the functional mode.

A port delay counts from the clock arrival at the register named by ``-reference_pin``. This is
the register nearest the mean arrival of its clock, chosen with both corners loaded, so the same
file holds at SS and FF. A 500 ps input budget therefore means that the data reaches the pin at
most 500 ps after the clock edge reaches the block's average register of that clock, not 500 ps
after the edge at the clock pin.

Pin order
---------

``vashka_src.pins`` lists every pin with its side, layer, centre and size in um, each side by
rising coordinate, followed by the ``clk_f`` insertion delay at both corners.

Read-back
---------

``make views-check`` reads the views in the tools and fails on any of these:

- Each Liberty model is read by OpenSTA as one instance in a wrapper that has the ports of the
  final netlist. The model must have every port, min and max clock tree path arcs on ``clk_f``, a
  setup or hold arc from ``clk_f`` to every input and a clock-to-output arc from ``clk_f`` to
  every output, except the three static ports above. With a 1 GHz propagated clock and zero port
  delays, every output must be constrained.
- Each SDC is read by OpenSTA on the final netlist and SPEF at SS. Reading must give no message,
  the mode's clocks must exist, every port other than the mode's static ports and the other
  mode's clock must have a finite setup slack, and ``report_checks`` must run. OpenSTA passes no
  rising edge through a clock gate whose test enable is held at 1, so in the shift mode the
  registers behind the LMS clock gate (``u_lms_update.u_clock_gate``) and the scan ports on their
  chains would read as unconstrained. The check opens that gate by case analysis on its ``SE``
  pin, as the flow's shift repair does. Sign-off times these registers without that help, and a
  chip-level analysis in OpenSTA needs the same line.
- The LEF is read by OpenROAD. Its pins must be exactly the netlist's ports plus ``VDD`` (power)
  and ``VSS`` (ground), each with a shape on a metal layer, and M1 to M7 must be obstructed over
  the whole outline. The bounding box of the GDS top cell, read with KLayout, must equal the LEF
  ``SIZE`` at the origin, and every row of the pin table must sit on a LEF shape of that pin and
  layer.
- Every committed view must begin with its generator line and hold no date, host name or path
  of the build machine.

``tests/views_check/run.sh --self-test`` plants one defect in each of four copies of the views (a
model port without arcs, a port without output delay, an outline 1 um too wide, a pin table
without its first line) and passes only if each is caught.

Clocks
======

``clk_f`` enters on the north edge, at the boundary between the delay-line field and the
weighting field, with ``scan_clk`` beside it. It passes through a test multiplexer to the root of
its tree. The divide-by-2 and divide-by-4 registers on ``clk_f`` feed their own test
multiplexers, whose outputs are the roots of the ``clk_h`` and ``clk_q`` trees, so in functional
operation the chip provides ``clk_f`` only. In the shift mode all three multiplexers select ``scan_clk``.

Insertion delay from an ideal rising edge at the ``clk_f`` pin to the clock pins of each clock's
registers, with routed parasitics and without derates (R12, from the timing model headers and
the pin table):

====== ===================== =====================
Clock  SS, min to max (ps)   FF, min to max (ps)
====== ===================== =====================
clk_f  266.2 to 304.5        167.1 to 201.9
clk_h  327.4 to 341.9        197.6 to 212.1
clk_q  293.8 to 338.0        187.0 to 230.5
====== ===================== =====================

With the sign-off derates (0.95 early, 1.05 late) the ``clk_f`` registers span 243.4 to 319.7 ps
at SS. The project's clock report, whose constraints drive the pin with a ``BUFx4_ASAP7_75t_L``,
gives a few picoseconds more for the latest register. The divided clocks arrive later than
``clk_f`` because their path includes the divider register and the test multiplexer. The block
holds them to within 0 to 70 ps after ``clk_f`` at crossing registers itself (7.7 ps at the
earliest at FF and 61.8 ps at the latest at SS, clock report of R12).

The neighbouring blocks balance their own ``clk_f`` trees to 350 ps, and they trade unretimed
1 GHz paths with this block. The clock owner must therefore bring ``clk_f`` to this block's pin
later than to the neighbours' pins, by 350 ps less the block's insertion delay. Balanced on the
latest ``clk_f`` register at SS, that is 350 - 304.5 = 45.5 ps (R12, nominal), or 30.3 ps against
the derated 319.7 ps. At FF the delay to add is the neighbours' FF insertion less 201.9 ps. The
variation of the added delay is the clock owner's.

Divided clocks and the sync pulse
---------------------------------

Every ``clk_q`` rising edge is a ``clk_f`` rising edge, namely the one that starts phase 0 of a
frame, and every ``clk_q`` rising edge is also a ``clk_h`` rising edge. The envelope inputs
(``env_i``, ``env_q``, ``env_valid``, ``env_cfg``) and the response outputs (``rsp_data``,
``rsp_valid``) run on ``clk_q``. The envelope source changes its words only in the phase 0 cycle
and holds them for the four cycles of the frame, and the response is launched at a ``clk_q``
edge and held for the frame. At chip level these ports are timed from ``clk_f`` as four-cycle
paths (``set_multicycle_path -setup 4`` and ``-hold 3``) between the phase 0 edges. The Liberty
arcs of these ports count from that same edge.

The chip sets the phase of every block's divide-by-4 with one chip-wide sync pulse on
``sync_in`` (west edge, timed on ``clk_f`` with a 500 ps input budget). All four cancellers and
the envelope source must share this phase. A pulse is one ``clk_f`` cycle of ``sync_in`` high,
and a pulse driven in cycle t asks for a ``clk_q`` rising edge at the start of cycle t + 3, or at
any multiple of four cycles later. A pulse that agrees with the running phase changes nothing, so
it can be repeated at any time. A pulse that disagrees stretches one frame by one to three
cycles. The frames from two cycles after the pulse to the end of the fourth frame after the
stretched one are lost, no weight is written in them, and no estimate is subtracted from shortly
after the pulse until the delay line has refilled. The cycle-level rules are in the interface
description (Sync and lost frames).

Resets
======

Each clock domain has its own active-low reset pin on the north edge. All three are asynchronous
at the pin. The block bounds the wire from each pin to its synchroniser to 1000 ps and has no hold
check on them, so the chip needs no timing relation between a reset and ``clk_f``.

=========== ================================ ==========================================================
Reset       Minimum length                   Effect
=========== ================================ ==========================================================
``rst_f_n`` 4 ``clk_f`` cycles               every domain, the divided clocks stop low, the banks are
                                             cleared in 256 sweep frames after release
``rst_h_n`` 2 ``clk_h`` periods (4 cycles)   interpolator stage 2, synchronised on assertion and
                                             release
``rst_q_n`` 2 ``clk_q`` periods (8 cycles)   ingress, packet parser, configuration registers and the
                                             ``clk_q`` pipelines, synchronised on assertion and release
=========== ================================ ==========================================================

The minimum lengths count periods of the domain's own running clock. At power-up the chip must
apply this sequence:

1. Hold ``rst_f_n`` low for at least 4 ``clk_f`` cycles with ``clk_f`` running. This resets every
   domain, whatever ``rst_h_n`` and ``rst_q_n`` do.
2. Release ``rst_f_n``. The divider restarts at a fixed phase.
3. Send a sync pulse, timed so that it is sampled at the second ``clk_f`` edge after the first edge
   that samples ``rst_f_n`` high, or later. For a pulse driven in cycle t, envelope words and
   packets are taken from the ``clk_q`` edge at the start of cycle t + 7, or from the first ``clk_q``
   edge out of reset if that is later, and ignored before it.
4. Start the envelope traffic and configure the block by packets. For the first 256 sweep frames
   bank commands are answered BUSY, which STATUS.sweeping shows.

``rst_h_n`` and ``rst_q_n`` can also be used alone and need no new sync pulse. ``rst_q_n``
returns the configuration registers to their reset values, so the block must be configured again
after it.

Ports, drivers and loads
========================

The constraints assume a ``BUFx4_ASAP7_75t_L`` driving every input, 4 fF on every output and
10 fF on the cancelled samples, which cross a routing channel to the channelizer. The chip must
stay within these and within the port budgets of the interface description: 500 ps into
``sync_in`` and the envelope, 450 ps into the upstream samples, 550 ps out of the cancelled
samples and 450 ps out of the response, each counted from the block's mean register arrival of
the port's clock. The pins are placed as follows:

====== ================================================================ ==============================
Edge   Pins                                                             Position
====== ================================================================ ==============================
north  ``clk_f``, ``scan_clk``, ``rst_f_n``, ``rst_h_n``, ``rst_q_n``,  x = 109.7 to 120.3 um,
       ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``  ``clk_f`` westmost
west   ``sync_in``, ``env_i[11:0]``, ``env_q[11:0]``, ``env_valid``,    y = 33.8 to 88.9 um
       ``env_cfg``, ``rsp_data[7:0]``, ``rsp_valid``
south  ``us_i[13:0]``, ``us_q[13:0]``, ``us_valid``                     x = 196.8 to 239.5 um
east   ``cancel_i[13:0]``, ``cancel_q[13:0]``, ``cancel_valid``         y = 6.1 to 59.4 um
====== ================================================================ ==============================

The coordinates of every pin are in ``vashka_src.pins`` (R10b layout).

Power
=====

The block draws 91.60 mW on the workload at sign-off, of which 68.1 mW are the macros (33.2 mW
their stated figures and 34.9 mW their Liberty clock-pin energy and leakage; sign-off and
``make power-report``, R12). For the static IR-drop analysis the macros are taken at 3.5 mW per weight
bank and 1.2 mW per delay-line macro. The static drop inside the block is 1.23% of the supply
(8.6 mV, sign-off R12). The limit of 2% per rail is shared with the levels above, because the
drop in the chip grid up to the block's M9 pins adds to the drop inside it, so the chip grid may
drop at most 0.77% on each rail.

The kit has typical-only Liberty and no layout for the two SRAM macros. The block's timing models
use the typical macro data at both corners with a 10% derate in sign-off, so timing through the
macros is an estimate. The GDS holds each macro as an empty cell of the macro's name, which must be
filled at chip assembly.

Scan
====

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, five of 725 flops and three of 724
in release 1.2 (R10b), all on the north edge. Release 1.4 has two scan flops more, and its
stitcher made seven chains of 725 flops (chains 0 to 6, ``scan_out`` the inverted ``scan_in``
after the shift) and one of 724 (chain 7, uninverted); the order of the flops in each chain is
its own layout's (runs R15 and R16). For shifting, ``test_mode`` and ``scan_en`` are both 1, ``clk_f`` is
held low, and ``scan_clk`` at 100 MHz drives all three trees through the test multiplexers. The
chains are ordered by location, with a lockup latch wherever a chain passes from one clock tree to
another. The reset synchronisers, the divider and the sync capture registers are not on the
chains. In functional operation ``test_mode``, ``scan_en`` and ``scan_clk`` are held at 0. Only
the functional and shift modes are constrained, and the shift-mode budgets are 30% of the
``scan_clk`` period (3000 ps) on every port.

In the shift mode the divided trees skip their divider, so each of their test multiplexers has
a short delay line of LVT buffers on its ``scan_clk`` input (two for ``clk_h``, three for
``clk_q``). With it the three trees line up under ``scan_clk``: insertion from the ``scan_clk``
pin is 291.1 to 358.0 ps at SS and 154.8 to 207.7 ps at FF with the sign-off derates, a span of
66.9 and 52.8 ps over every register and SRAM clock pin (clock report of R12). The tester's
``scan_clk`` needs no other alignment with the block.

Open items
==========

Release 1.4's database is run R16, its own layout from the patched RTL with the clock mend. It
passes sign-off (SIGNOFF PASS in its release run, 32 checks) and the own clock report at both
corners in both modes (run record R16). Its
closest crossing pair lies 2.6 ps under the top of the window of ``clk_q`` after ``clk_f`` at SS,
and its thinnest hold is +3.5 ps (shift mode, FF). Release 1.3 (commit f6851d4, run R13) is
signed off and differs in function from release 1.4 only by the two reset mends.

Release 1.2 passes sign-off's command and every own check on R12, the database of the
committed views. Its hold slack is thinnest on the shift mode's ``scan_in[2]`` path (+0.4 ps at
SS, sign-off R12), an input port with the specification's 0 ps minimum input delay: the tester's
scan inputs must not arrive earlier than that. The downsizing of data-path cells that the
release plan asks for is not done; it would lower the logic's power and change no interface
figure.

Timing through the SRAM macros rests on their typical-only views, as above.
