=================================
Vashka-SRC verification notes
=================================

The block is verified against a bit-exact reference model (``model/vashka_model.py``) that was
written from the specification alone, by a cycle-by-cycle simulation of every register the
specification defines. The model writes the stimulus and the expected outputs of each bench case
into ``tests/cases``, and the self-checking testbench (``tb/vashka_src_tb.sv``) replays them and
compares every output in every cycle in which the model knows its value. On top of that the
bench checks, from the specification and independently of the model, that no checked output is
unknown after reset, that the valid flags are low in reset, the framing, status and length of
every response, and the two figures below. The RTL, the model and the bench were written by
different engineers from the same document.

Bench runs
==========

A run replays one case or a list of cases back to back, because sign-off allows twelve runs.
Each of the three reset runs begins with ``reset_start``, run from the simulator's random start
state (``+verilator+rand+reset+2`` with seeds 4, 5 and 6), in which every register and SRAM word
is random at time zero. Later cases in a run start from whatever the one before left, which the
model treats as unknown until their first ``rst_f_n``. In the reset cases ``rsp_data`` is also
compared while ``rsp_valid`` is low, and the upstream samples around each reset are full scale
with random gaps. All twelve runs pass on the RTL, in about one second of Verilator time
together.

The reset cases first failed in ``resets``, ``reset_alone``, ``reset_cross`` and ``delay``,
because the LMS update kept the programmed STEP for one frame after ``rst_q_n`` took the
``clk_q`` domain into reset, where the specification reads every configuration output as its
reset value (Vashka-SRC specification, Registers). The RTL now gates STEP as it gates NCO_FREQ
and the freeze request.

============ ======= ========================================================================
Run          Cycles  What it exercises
============ ======= ========================================================================
workload     7,780   sustained traffic with adaptation; prints the throughput figure
packets      1,940   every register, every status code, framing, truncation, overrun
weights      4,456   NOT_FROZEN and BUSY, writes to every bank at bins 0, 90, 99, 106, 255
delay        11,436  D of 2, 1000 and changed mid-stream; rst_q_n then the largest D
freeze       9,948   freeze and unfreeze with writes in flight, packet writes while frozen
adapt        20,276  adaptation at STEP_MIN on a model-made echo; prints the figure
reset_start  1,767   rst_f_n alone for 4 cycles from a random start (seeds 4, 5, 6), the first word
                     at the first clk_q edge out of reset, bins 0 and 255 of every bank zero after
                     the sweep
resets       6,644   each reset alone in mid-traffic, with a packet or response in flight
reset_alone  5,430   each reset alone at exactly its minimum length from every phase, a word in the
                     last frame in reset and a packet, payload bytes or a sample in the first frame
                     after it
reset_all    4,976   all resets together at their minimum length, started in each phase
reset_cross  13,879  each reset from each of the 8 cycles of a weight read crossing clk_q to clk_f
                     and back, with the estimate crossing clk_h to clk_f
sync         6,392   agreeing and disagreeing sync pulses, a bank write pending across lost frames
us_gap       6,080   a 700-cycle upstream gap during adaptation leaves the weights unchanged
bins         13,760  a bin-dependent echo over every bin, with samples on bin edges
test_clock   48      a register read through the test clock multiplexers on scan_clk
============ ======= ========================================================================

Figures of the sign-off bench run (``make bench``, and the same in the record run of R9):

=================================== ========= ==========
Figure                              Target    Measured
=================================== ========= ==========
cancelled samples per clk_f cycle   1.0       1.000
cancellation, adapt run             10 dB     18.15 dB
line coverage                       90%       99.7%
branch coverage                     90%       99.6%
mutants caught, all modules         26 of 30  29 of 30
mutants caught, control logic       14 of 20  19 of 20
=================================== ========= ==========

Surviving mutants
=================

Two mutants of the current draw survive the bench, and ``make mutant-proof`` proves that neither
changes the ports.

- Mutant 12, the reset value of the hand-off copy of ``sweeping`` inverted. The copy is reset
  only with ``rst_f_n`` and loads ``sweeping`` at the end of the first phase 2 cycle after the
  release. Its only reader is the ingress. The ingress is in reset from the fall of ``rst_f_n``
  until two ``clk_q`` edges after the release, and it accepts a packet only after it has taken a 1
  from the hand-off copy of ``synced``. That copy has the same reset and loads at the same edge,
  so the inverted value is never read.
- Mutant 98, decimator 1's output valid register loading in every cycle instead of at even
  phases. Decimator 2 takes it only at odd phases, so the two differ only when a stretch repeats
  phase 1 or 3. The difference can still reach the LMS write register in the first cycles after
  ``frame_lost`` has fallen, so the lost frames alone do not hide it. The write is blocked by the
  tap window instead, whose aligned copy for LMS is invalid from the first ``clk_q`` edge after
  the stretch until more than ALIGN frames after the lost frames.

Each proof is an SBY miter of the RTL against the mutant. The miter holds two copies of the
changed unit and of its readers, and one copy of the clock and reset unit and of the units whose
valid bits the proof needs. All other inputs of these units are free and shared by both copies,
which covers anything the rest of the block can drive. The proof asserts that every signal
leaving the copies is equal in every step. Clocks, resets and pins may change in any step, with
``test_mode`` a constant 0 or 1 as the interface requires, and ``rst_f_n`` is asserted in the
first step. Registers take the values held before their edge, which the hand-off rules make
equal to a zero-delay simulation. The kit cells are modelled from their Liberty functions.

============ ================================================ =============== ======
Mutant       Units in the miter                               Engine          Time
============ ================================================ =============== ======
12 hand-off  clock and reset, hand-off and ingress twice      ``abc pdr``     89 s
98 decimator clock and reset, hand-off, tap window, stage 2,  ``abc scorr;``  22 s
             NCO mixer, subtractor, LMS unit twice            ``pdr``
============ ================================================ =============== ======

The hand-off proof starts both designs from the same arbitrary state. The decimator proof
starts both LMS units from zeros, because ABC's register merging needs equal start values, and
every other register from any state, so it does not cover an LMS unit that starts from other
equal contents. z3 replays a counterexample. If ``test_mode`` may change while the clocks run,
the hand-off proof fails: ``clk_q`` edges without ``clk_f`` edges let the ingress leave reset
with an old copy of ``synced`` and read the inverted ``sweeping``. The interface defines
``test_mode`` as static, so no test at the ports can show either mutant. ``--self-test`` runs
the same proofs on two mutants that do change the ports (the hand-off copy loading a constant 1,
and decimator 1's valid loading at odd phases), and both end in a counterexample.

Two earlier survivors, a wrong integer square root and a stuck test clock input, are
caught by the ``bins`` and ``test_clock`` runs.

The project's own checks
========================

========================== ======================== ==================================================
Target                     Check                    How it was seen to fail
========================== ======================== ==================================================
``make clock-sim``         four-state clock         seven changed copies of the clock and reset unit
                           simulation               (hold count off by one, a loaded count, four lost
                                                    frames, an asynchronous lone reset, and others)
                                                    each fail it, and a bench copy with a wrong clk_h
                                                    expectation fails on three resyncs
``make clock-sim-netlist`` clock bench on the       a missing netlist, the clk_q multiplexer fed from
                           routed netlist           clk_h_div, a clk_h register clocked from the clk_f
                                                    pin and rst_h_n cut from its synchroniser each
                                                    fail it (``run.sh --selftest``)
``make cases-check``       generated cases equal    a case file edited by hand is reported by ``diff``
                           their generator
``make floorplan-check``   floorplan and scan       a settings file that puts ``us_valid`` on the west
                           targets                  edge gives "port us_valid is not on the west edge"
                                                    and exit status 1, and a limits file whose die area
                                                    goal ends at 30,000 um2 gives "die area 30051.7
                                                    um2 is outside the frozen outline's" range
``make xprop-sim``         four-state simulation of two changed copies of the ingress fail it. Without
                           the whole block          the reset of the response register, ``rsp_valid``
                                                    is unknown from cycle 16, and with ``cfg_valid``
                                                    taken without ``env_valid``, ``rsp_data`` is
                                                    unknown in a response from cycle 245
``make loop-latency``      weight loop latency      a changed LMS unit that delays the residual by 20
                                                    cycles lands its last writes 42 to 46 cycles after
                                                    K, and one that takes E from the frame before
                                                    fails the sign check of E
``make vt-mix``            SLVT share of the cells  a copy of the placed database with every third LVT
                                                    cell swapped to SLVT gives 39.2% and exit status 1
``make scan-shift-sim``    scan shift through the   a copy of the netlist with one scan input tied low
                           eight chains of the      (chain 4 shows 426 flops), one with two chains
                           routed netlist           crossed (411 mismatches in each), and chain reports
                                                    with a wrong parity, wrong lengths or a missing flop
                                                    each fail it (``run.sh --selftest``)
``make clock-report``      clock insertion, skew    the R5 layout fails on the clk_q skew (157.7 ps
                           and crossing alignment   with the register files), the macro lead (30 of
                                                    36 pins outside 30 to 50 ps) and, at the fast
                                                    corner, the clk_q window; a copy with one clk_h
                                                    clock pin disconnected gives "no clock reaches"
                                                    and exit status 1
``make mutant-proof``      equivalence proofs of    a hand-off ``sweeping`` copy that loads a constant 1
                           the two surviving        and decimator 1's valid loading at odd phases each
                           mutants                  end in a counterexample (``--self-test``); the plain
                                                    run with the first of them and a 5 s time limit
                                                    each exit with status 1
``make si-proof``          no SI pin reaches the    the release 1.1 netlist with the SE pin of one
                           design with ``scan_en``  scan flop moved to a tie-high net ends in "FAIL:
                           and ``test_mode`` at 0   1 of 82550 $equiv cells unproven" (``run.sh``
                                                    runs this as its self-test), and a 30 s limit
                                                    gives a time-out FAIL
``make power-report``      workload power by class  sign-off's power table with one row removed and
                           from sign-off's power    its report cut in half each fail (``run.sh``
                           table                    self-test), and a report whose total is 0.02 mW
                                                    off fails the sum check
``make path-report``       worst paths and hold     a database that is not there, the tree step's
                           buffers by class         hold repair cut from the release 1.1 logs, and a
                                                    log folder that matches neither flow each end in
                                                    FAIL with exit status 1
``make views-check``       hand-off views read back four copies of the views, each with one defect (the
                           in OpenSTA, OpenROAD and arcs of ``env_i[0]`` removed from the slow model, the
                           KLayout                  output delay of ``cancel_valid`` removed from the
                                                    functional SDC, the LEF 1 um wider, the pin file
                                                    without its first line), each fail it
                                                    (``run.sh --self-test``)
``make views-repeat``      SDC views written in two a copy of the functional SDC with two lib cell
                           separate sessions on one derates swapped and a folder without that view
                           database are             each fail the comparison, and the same SDC with
                           byte-identical           its derates in reverse order assembles to an
                                                    unchanged view (``run.sh --self-test``). On run
                                                    R9's database both rounds give identical views
========================== ======================== ==================================================

The four-state simulation runs the whole RTL in Icarus Verilog with the kit's models of the clock
multiplexer and clock gate cells, so every register and SRAM word starts unknown. All three
resets go low together for their minimum lengths, and after a sync pulse the block gets 6,000
cycles of envelope samples, empty slots with unknown contents, packets (READ_REG of ID and
STATUS, register writes, weight reads during and after the clear sweep, a weight write while
frozen) and upstream samples with ``us_valid`` switching in runs, with a second sync pulse that
stretches a frame. From the first ``clk_f`` edge with ``rst_f_n`` low, ``rsp_valid``,
``cancel_valid`` and ``scan_out`` are checked three times a cycle and ``rsp_data`` whenever
``rsp_valid`` is 1. None of them is ever unknown. ``cancel_i`` and ``cancel_q`` are known from
cycle 7, two cycles after the upstream pins are first driven. The run takes about 2 s.

Clock alignment
---------------

The clock and reset bench prints a table of alignment events. Edges of ``clk_f`` are numbered
from 1 at the first rising edge of the run (0.5 ns). For a reset release the event edge is the
first one that samples ``rst_f_n`` high. For a resync it is the edge that samples the sync pulse
into ``sync_r``, and the phase is the frame phase of the cycle that this edge starts. Each row
gives the first two rising edges of ``clk_h`` and ``clk_q`` after the event edge, as the
specification predicts them (Vashka-SRC specification, Clocks and sync, and Resets) and as
observed. The bench fails on any difference. This table is from ``make clock-sim`` at commit
6cde667:

============================ ====== ========== ========== ========== ==========
Event                        clk_f  clk_h      clk_h      clk_q      clk_q
                             edge   expected   observed   expected   observed
============================ ====== ========== ========== ========== ==========
reset release at power-up    6      8, 10      8, 10      8, 12      8, 12
resync in phase 2            30     32, 34     32, 34     32, 36     32, 36
resync in phase 3            63     65, 67     65, 67     65, 69     65, 69
resync in phase 0            97     101, 103   101, 103   103, 107   103, 107
resync in phase 1            132    136, 138   136, 138   138, 142   138, 142
resync in phase 2            168    170, 172   170, 172   170, 174   170, 174
resync in phase 0            258    262, 264   262, 264   264, 268   264, 268
reset release in mid-run     302    304, 306   304, 306   304, 308   304, 308
resync in phase 3            319    321, 323   321, 323   321, 325   321, 325
============================ ====== ========== ========== ========== ==========

``make clock-sim-netlist`` runs the same bench on the flow's routed netlist (``6_final.v``),
which is flat. We simulate the whole netlist in Icarus Verilog with the kit's cell models, as in
the scan shift check, and bind the bench to the cells of the clock and reset unit by instance
name. The divided clocks are taken at the outputs of the ``clk_h`` and ``clk_q`` test
multiplexers, and the synchronised resets, the frame phase, ``frame_lost`` and ``synced`` at the
QN pins of their registers. The ports get ``clk_f``, the three resets and ``sync_in``, with
``scan_en`` at 0 and ``test_mode`` at 0 until the final test-mode step. This is a functional
simulation without SDF. The clock trees have no delay and every register output switches 20 ps
after its clock, so the divided clocks follow ``clk_f`` by 20 ps and the bench accepts up to
50 ps. A script traces each clock tree from the three multiplexers through buffers and
inverters, and fails unless every clock pin (registers, latches, the clock gate and the macros)
hangs on one of the trees without inversion. The bench then compares every pin with the root of
its tree a quarter cycle after each ``clk_f`` edge. This shows the logic and the connection of
every clock pin, not arrival times, which the clock report and sign-off's timing cover.

Loop latency
------------

The loop latency check replays the workload case on nine copies of the block. Eight of them get
one impulse of 4,000 on ``us_i`` late in the run, two in each frame phase, and the ninth is the
reference. Through the hierarchy we find the cycle in which K holds the impulse, the load of the
second decimator's output (D2) that differs most from the reference, the error sample E that
takes it and the four bank writes formed with that E. E keeps only the signs, so the response is
read on D2, and E's signs are checked against it. The latency counts ``clk_f`` edges from the one
that loads K to the one at which a write lands. Only an impulse in K during a phase 3 cycle meets
the centre coefficient of both decimators (D2 changes by 0.250 of the downconverted step), and it
gives the 21 to 24 cycles derived in the specification (Weight loop latency). In phase 1 two D2
loads respond almost equally, so either can be the strongest. The run takes about 20 s.

=========== ========= ====== ====== ====== ====== ======
K phase     D2 gain   bank 0 bank 1 bank 2 bank 3 last
=========== ========= ====== ====== ====== ====== ======
0           0.211     20     21     22     23     23
1           0.141     19     20     21     22     22
1           0.141     23     24     25     26     26
2           0.211     22     23     24     25     25
3           0.250     21     22     23     24     24
=========== ========= ====== ====== ====== ====== ======

The specification's limit is 40 cycles, so the largest latency measured, 26 cycles, leaves 14
cycles of margin.

From RTL freeze on, the die area goal in the limits fixes the outline, and the floorplan check
holds the die to it. The starting utilization is then only reported, because the outline no
longer follows synthesis. With the STEP fix after the freeze, synthesis gives 53.2% (R8: 52.7%).

``make vt-mix`` counts the standard cells of a database by Vt flavour (``_SL``, ``_L``, ``_R``,
``_SRAM``), leaving out taps, fill and decap, and fails when SLVT cells are more than the
specification's 25% of them. It also prints the utilization and the outline. It reads
``3_place.odb`` unless ``ODB`` names another database, and on the same database it gives the
same share as the flow's placement summary. CI builds only through global placement, so this
check is not part of CI.

The scan shift check simulates the routed netlist in Icarus Verilog with the kit's cell models
and the project's SRAM models. It holds ``test_mode`` and ``scan_en`` at 1, so all three trees
run from ``scan_clk``, and shifts random bits, different for each chain, through all eight
chains for twice the longest chain plus 64 cycles. The expected length and parity of each chain
come from the chain report that the stitcher writes beside the results (``scan_chains.rpt``).
Every scan flop inverts (QN) and the lockup latches do not. A chain passes when ``scan_out``
first shows a known value exactly after its length in cycles, carries every bit driven that
many cycles earlier (inverted for odd parity), and is never unknown after the fill. The number
of scan flops in the netlist must also equal the sum of the chain lengths, because a flop left
out of every chain would not show at the ports. No scan flop has an asynchronous reset, so the
resets are held inactive, and the check also passes with all three held low. The clock trees
have no delay in this simulation, so every register and latch output is delayed by 20 ps to
keep one register from taking its neighbour's new value. Chain 3 crosses from ``clk_q`` to
``clk_f`` and chain 7 from ``clk_f`` to ``clk_h`` through a lockup latch, which adds no cycle,
so the check also shows that ``scan_clk`` reaches all three trees. A run takes about 4 minutes,
most of it in the simulation of about 1,500 cycles.

``make clock-report`` reads the routed database with its extracted parasitics and the functional
constraints, in one OpenROAD session per corner, because with both corners loaded the latency of
a divided clock mixes them. Arrivals count from the ``clk_f`` pin, late ones at the slow corner
and early ones at the fast corner. For each clock the report gives the insertion delay and the
skew of the registers and macros together. The divider registers hang at the ``clk_f`` root as
the sources of the divided clocks, so they are listed but kept out of the skew and the
crossings. We find the crossing register pairs by tracing the D pin of every register back
through combinational logic to the registers that launch into it (about 1,500 pairs). The
offset of a pair is the arrival at its divided-clock register minus that at its ``clk_f``
register, and it must lie in the specification's 0 to 70 ps window. For each SRAM clock pin the
lead is the mean arrival of the registers that feed its port minus the pin's own arrival, and
it must lie between 30 and 50 ps. Insertion delay, skew, crossing skew and the window are
judged at both corners, the lead at the slow corner only. Both corners take about a minute
together.

The report then reads the shift constraints, again one session per corner. There ``scan_clk``
feeds all three trees, and each clock pin is given its tree by tracing its clock net back
through buffers, inverters and clock gates to the test multiplexer that drives it. The report
gives ``scan_clk``'s insertion from its pin, the span of each tree, the offsets of the
divided trees from the ``clk_f`` tree, and fails on a span over all three trees above the
80 ps limit. The LMS clock gate is opened by case analysis on its test enable, since OpenSTA
passes no edge through a gate whose test enable is held at 1 and would leave 1,076 registers
out. The divider registers drive only the deselected inputs of the test multiplexers in this
mode and are listed apart, as in the functional mode. On run R9, which has no test legs, the
shift mode fails with a span of 142.4 ps at SS and 87.9 ps at FF.

``bash tests/clock_report/run.sh --self-test`` shows that loosened limits pass and that
tightened limits (in both modes), a missing database, limits set outside the self-test and a
time-out all fail. It passed its seven expectations on run R9.

SI pins in the functional mode
==============================

The kit's hold and setup checks on a scan flop's SI pin do not depend on SE, so case analysis on
``scan_en`` leaves them in the functional mode, where every bare scan hop would take a hold
buffer. The functional constraints therefore set a false path to the SI pins, and ``make
si-proof`` backs it. It writes two copies of the routed netlist with ``scan_en`` and
``test_mode`` tied to 0 and, in the second, cuts every SI pin to a free input of its own. Yosys
then proves that every register's next state, every input of the 20 macros and the clock gate
and every output bit are equal in both copies, with the cells' Liberty functions (slow-corner
libraries) and the macros and clock gate as black boxes. A coverage pass fails the check unless
every such point was compared. Clock edges are not modelled, so clock nets are compared as plain
logic. The proof holds from any common state, so it says nothing about reset, and nothing with
``scan_en`` free. On the release 1.1 netlist all 5,797 SI pins were cut and all 82,550 compared
points were proven, covering 5,816 registers, 46 output bits and 2,607 macro and clock-gate input
bits, in about four minutes. Sign-off's own equivalence compares the routed netlist with the
synthesized one, register by register, with ``scan_en`` held at 0 as the inserted scan's entry
lists it. The synthesized netlist has no SI connection, so that check implies the same property,
but we do not rely on it here.

Hold and power reports
======================

``make path-report`` gives the worst path of each group and every hold buffer of the final
database under the worst hold path through it, by mode, corner, clock pair and cause, and it sums
them into the six classes of the release plan (scan hops, short paths within one clock, crossings,
the shift mode, SRAM inputs and input ports). It reads the repair steps from the flow's logs and
tells release 1.1's flow from the present one by which logs exist. ``PATH_REPORT_SDC_DIR`` gives
another release's constraints, so that a baseline is read on its own database with its own
constraints. ``make power-report`` splits sign-off's workload power table (TT) into clock trees,
registers, combinational logic and macros, each with internal, switching and leakage power, and
the macros' Liberty energy from their stated figures. Its total must equal sign-off's within
0.01 mW, and every instance must fall in exactly one class.

Release 1.4 bench
=================

Release 1.4 is tested by the same bench with the patch of ``eco/``, on the patched RTL, from the
patched generator's cases in ``tests/cases/eco``. These hold every release 1.2 case, regenerated
by the patched model, five bypass cases and two reset cases, which join existing runs as case
lists because sign-off allows twelve runs. Of the regenerated cases, packets accepts and reads
back CONTROL = 2 and 3 and rejects 4, 0x80000000 and 0x80000001, and delay, resets, reset_alone
and reset_cross expect the estimate to pass through from cycle r + 7 after each ``rst_q_n``
alone.

=================================================== ===================================================
Run                                                 Bypass cases and what they add
=================================================== ===================================================
``freeze,bypass_freeze``                            the four orders of freeze and bypass, and CONTROL =
                                                    3 and 0 in one write
``reset_start,resets,reset_alone,bypass_resets``    each reset alone in mid-traffic with bypass at 1,
                                                    a READ_REG of CONTROL and a write in the first
                                                    frame after each
``reset_start,sync,bypass_sweep,reset_basis,``      bypass written during the clear sweep and held past
``reset_q_nco``                                     its end; ``rst_f_n`` with the sample (1500, -900)
                                                    in the envelope port register and no sample after
                                                    it, D = 1000 and a tap 3 weight of (16384, 0) at
                                                    its bin 56, every cancelled sample 0; ``rst_q_n``
                                                    alone for 8 cycles from each frame phase at
                                                    NCO_FREQ 0x4CCCCCCD, the estimate subtracted up to
                                                    cycle r + 6 and passed from r + 7
``us_gap,bypass``                                   bypass set and cleared in mid-traffic, weights read
                                                    by packet inside the window and at its end, the
                                                    first LMS write after it
``bypass_reset_min,bins``                           from the random start state (seed 7), the resets at
                                                    their minimum lengths alone and together with
                                                    bypass at 1
=================================================== ===================================================

Beside the model's expected outputs, the bench checks bypass from the specification alone. It
decodes the packets that it drives, tracks CONTROL through accepted writes and the resets, and
passes the bit through its own copy of the capture register, so it knows from which cycle each
edge must show. While bypass must show, ``cancel_i`` and ``cancel_q`` must equal the upstream
sample taken two cycles earlier. At each edge the estimate must be subtracted in the last cycle
before the rise and the first after the fall, wherever the expected outputs show a subtraction
of at least 16 LSB there. A READ_REG of CONTROL must return the tracked bits, any of bits 31:2
must give RANGE, and a READ_WEIGHT repeated under bypass from four frames after its rise must
return the same word. Each case prints what these checks saw, and a bypass case in which a check
that it needs saw nothing fails. The model's own tests add the frames of the LMS writes around
both edges (the last in frames f+3 and f+4, the first again in frame f+8).

Sign-off's mutants on the patched RTL drew none of release 1.4's new logic, so five
faults are planted by release 1.4's faults check, and each fails the bench: a read-back
of CONTROL without bit 1 (caught in ``packets``), the subtractor reading ``bypass`` directly
instead of its capture register (caught in ``bypass_freeze``), a residual-valid bit that ignores
bypass (caught in ``packets``), the basis generator without its clear (caught in ``resets`` and
``reset_alone``) and the commutator's valid bit without the ``clk_q`` term (caught in
``delay``). All twelve runs pass on the patched RTL with coverage of 99.9% of lines and 99.8% of
branches and 29 of 30 and 19 of 20 mutants caught, the two survivors being release 1.2's (``make
eco-bench``, run R14).

The two reset cases were seen to fail on release 1.3's RTL, in a Verilator build of the patched
bench on release 1.3's patched copy: ``reset_basis`` with (-25, 16) for (0, 0) in cycle 5568,
when the window first fills, and ``reset_q_nco`` from cycle r + 7 of its first reset. The
regenerated delay, resets, reset_alone, reset_cross, bypass_resets and bypass_reset_min cases
fail there as well, and every run passes on release 1.4's RTL in the same build. The two model
tests of the clears fail on release 1.3's model and pass on release 1.4's.

Results on the routed layout
============================

In run R10b sign-off's gate-level simulation passed on the synthesized and the routed netlist,
and so did equivalence, the comparison with the RTL and crossings. The scan shift simulation
passes on all eight chains, the clock bench on the routed netlist gives the same alignment table
as on the RTL, the views read back clean, and two sessions write byte-identical SDC views. On R10b
the clock report passed in the shift mode at both corners and in the functional mode at FF, and
at SS it failed on one figure: four register-file clock pins led their registers by 51.1 to
52.0 ps, against 30 to 50 ps. R10c, R10b with the pin trim, passes every own check, the clock
report in both modes at both corners included (run record R10).

Release 1.2's build, R12, passed every own check in its ``make signoff``: the clock simulations
on the RTL and the routed netlist, xprop, loop latency, the mutant proofs, the SI proof (5,797
SI pins cut, 75,163 points proven, its self-test failing as it must), the scan shift of all
eight chains, the Vt mix, the clock report in both modes at both corners, the power split and
the read-back and repeat of the views. Sign-off in that command failed only its rebuilt and
record checks, against release 1.1's committed views and record (run record R12).

Release 1.4's first own layout, run R15, passed every own check that ``make eco-own-checks``
runs but the clock report, which failed at the slow corner on the ``clk_q`` skew with the macros,
on 46 ``clk_f`` to ``clk_q`` crossing pairs above the 70 ps window and on the ``scan_clk`` skew
over the three trees, each at 82.0 ps (run record R15). Release 1.4's database, run R16, is R15's
with the clock mend, and passed every own check that ``make eco-own-checks`` runs: the clock simulation on its netlist, xprop
and loop latency on the patched RTL, the SI proof (5,799 SI pins cut, 74,440 points proven, its
self-test failing as it must), the scan shift of all eight chains (seven of 725 flops and one of
724, no mismatch), the Vt mix (1.6% SLVT), the clock report in both modes at both corners, the
power split (91.40 mW, equal to sign-off's), the read-back and repeat of its views and the check
of its pin rows against release 1.2's pin table (run record R16). The ECO databases that first carried releases 1.3 and
1.4 passed the same checks (run records R13 and R14). The checks added for release 1.4 were each
seen to fail: ``make eco-cases-check`` on a changed case file, and ``make eco-pins-check`` on a
pin table with one pin moved by 10 nm and on one without pin rows.

Weaknesses we know of
=====================

- Sign-off's drc check runs its deck on 65 of the die's 325 windows in its default draw (its
  note in every run since R13). Runs with seeds 2 and 3 on release 1.3's database and seed 2 on
  release 1.2's passed too (run record R13), and so did seeds 2 and 3 on release 1.4's
  first layout and on its clock-mended database (run records R15 and R16). Which windows the draws share was not read, so the whole die is not judged. Sign-off's rtl check, which compares the routed netlist with
  the RTL, notes that it is not a full proof: 2 of release 1.2's 20,322 compare points
  (``u_tap_window.sq[31]``, ``u_ingress.step_reg[4]``) and 4 of release 1.4's 20,330 (``u_basis_gen.s1_m2[23]``,
  ``u_basis_gen.s2_m4[19]``, ``u_basis_gen.s2_m4[24]``, ``u_ingress.step_reg[4]``, runs R15 and R16) rest
  on 20,000 random cycles.
  Its equivalence check, against the flow's own synthesis, decided every point on both releases.
- The flow's clock trim only adds delay to divided-clock leaves that lie under the crossing
  window and lifts early ``clk_q`` leaves into its band. It cannot pull a late pair back, and the
  flow goes on when its clock report fails, which only the own checks then judge. In R15, whose
  ``clk_f`` tree came out about 30 ps shorter than release 1.2's, this left the ``clk_q`` skew
  and 46 crossing pairs outside the specification's budgets at SS (run record R15). Release 1.4
  meets them only through the clock mend of ``make r14-clock-mend``, whose edit names its cells
  for R15's database: a new layout of the patched RTL needs the clock report read again and the
  edit rewritten. On R16 the closest pair lies 2.6 ps under the window's top at SS, and a routing
  change moved one leaf's pairs by 1.6 ps in R16 (run record R16).
- A clear of one basis generator stage alone is not seen at the ports. Every reset at its minimum
  length gives at least two edges in reset, and with two edges clearing stage 1 alone, or stages
  2 and 3 alone, leaves no word from before the reset in an entry that a valid window reads. A
  fault that drops the clear of one stage therefore passes every run, and only the fault that
  drops all three is planted.
- The basis generator's power-up start state has no case of its own. After a single power-up
  release the model leaves the NCO phase unknown, so no case compares the outputs there, and
  the clear at power-up rests on the same two reset edges as after ``rst_f_n``, which
  ``reset_basis`` tests.
- The patched bench chooses the register map from its case folder: with the cases of
  ``tests/cases/eco`` it takes CONTROL values up to 3 as legal, with release 1.2's cases up to 1.
  A run of release 1.4's RTL on release 1.2's folder is therefore judged by release 1.2's map.
- The capture register's own reset cannot be seen at the ports, because ``bypass`` already reads
  0 from the moment ``rst_f_n`` falls, so the register clears at the same edge either way. A
  mutant that drops that reset passes every run.
- The bench's edge check wants a subtraction of at least 16 LSB next to each edge, a threshold
  chosen for these cases and not taken from the specification. Where the estimate is smaller
  the edge rests on the model's expected outputs alone.
- The flow's stage keys count every variable that make hands to the flow, so a variable given
  on make's command line (another ``NUM_CORES``, for example) makes the flow start again from
  synthesis, and a build folder copied elsewhere did not reuse its stages. ``make signoff`` is
  therefore run without extra variables, and a record or release run of sign-off is started on
  its own (run record R9). The variable dump also leaves out the settings of the makefiles that
  the eco and hold stages add with -f, so those stages name their scripts as inputs of their
  own. A script that they read and do not name would still not rerun them.
- The clock trim plans on arrivals measured before its routing, which reroutes the whole
  design. Its pin buffers and leaf resizes are measured in place, but its copy and delay-cell
  steps come from a calibration on one build, and the delay cells ahead of pin buffers from a
  table, which left four pins over the lead in R10b. The trim runs one round, and the pin trim
  after it can only swap threshold voltages, which moves a pin by about 10 to 15 ps.
- The clock report in the shift mode opens the LMS clock gate by case analysis on its test
  enable, like the views check and the flow's shift-mode hold repair.
- The decimator mutant proof starts both LMS units from zeros, not from any equal state.
- The views check opens the LMS clock gate by case analysis in the shift mode, because OpenSTA
  would otherwise leave the registers behind it untimed.
- In test mode the RTL bench shows only that ``scan_clk`` reaches the ``clk_f`` and ``clk_q``
  trees. The scan shift check shows it for all three trees, but only on the routed netlist.
- The scan shift check covers shift only. Capture (``scan_en`` at 0 in test mode) is not
  simulated, and the hold margin that the lockup latches give is left to timing analysis in the
  ``shift`` mode. The order of the flops inside a chain is checked only at the ports.
- The clock report's crossing offsets compare arrivals of one view at both registers. They show
  how the trees line up and are not hold slacks, which sign-off's timing gives. The weight
  banks' lead is a mean over the ``clk_f`` and ``clk_q`` registers that feed them, and the
  macros are judged by their lead alone, not as crossing pairs.
- The SI proof's self-test tries one fault, an SE pin on a tie-high net. An SE pin driven from a
  functional signal was tried only on small hand-made netlists. Scan flops are found by the
  ``SDFH`` and ``SDFL`` cell names, and the proof says nothing with ``scan_en`` free. For the
  clock gate, whose SE is ``test_mode``, it shows only that its inputs match.
- The power report takes the power table of sign-off's last run as it is, and its classes come
  from a trace on the slow-corner Liberty (the same cells and arcs as at TT). The dividers' data
  cones are taken whole, so a few shared drivers (about 0.05 mW) count as clock trees, the test
  multiplexers' select inverters count as logic, and the clock gate, delay cells and trim cells
  are told apart by name.
- The power recovery only swaps SLVT data-path cells to LVT. Downsizing was not done, because a
  smaller cell changes the footprint, and after the last hold repair that would need another
  placement and routing round. A trial of the resizer's power recovery on R11's trim database
  changed nothing in 1,100 iterations and then crashed (run record R12). Cells are ranked by their slack before any swap, and a pass that
  leaves the worst path under 10 ps is taken back whole, so some cells with slack stay SLVT.
- The margin of the hold repair at global route (5 ps) was measured on run R10's databases. R11
  measured 6.7 ps on its own, so a few paths that fail by 5 to 7 ps at global route were left to
  the last repair.
- Both rounds of the last hold repair reroute the whole design, as the clock trim does, because
  the router must find pin access for every instance again. The windows and the skew that the
  trim set are therefore judged again by the clock report on the final database, and the pin
  trim measures the macro lead after it. The second round's reroute moves hold slack again after
  its own measurement (in R12 by -1.3 to -1.7 ps in one case in a hundred and by up to -6.1 ps),
  which only sign-off's timing judges.
- The last hold repair's routing checks that every loaded signal net has guides after global
  routing and wires after detailed routing (``flow/route_check.tcl``). It does not check that
  the wires reach every pin, which sign-off's routing and LVS checks do. The check names the 38
  nets that R11c left unrouted on R11's first-round database, and 35 on a rerun of that round's
  global routing without the move step that now prevents them (run record R11). The move step
  relies on how the incremental global routing marks a net changed, which was found by trial
  and not from its documentation.
- The shift mode's worst hold path in R12, ``scan_in[2]`` to the first flop of its chain, holds
  by +0.4 ps at SS and +0.5 ps at FF in sign-off. The flow read it at +5.4 ps before the last
  repair, just over the 5 ps margin, so it got no buffer; the second round's reroute took 1.8 ps
  and sign-off reads about 3 ps less than the flow's extraction on this input-port path. The
  margin of the last repair is thus barely enough for input ports, and the flow has no measured
  figure for that offset between its extraction and sign-off's on port paths.
- ``rsp_data`` is compared while ``rsp_valid`` is low only in the reset cases.
- TAPS = 3 is legal, but every run uses four taps.
- The timing of words from the envelope sender around a resync is left to the sender
  (Vashka-SRC specification, Clocks and sync), and no run sends packet words across one.
