R9: STEP fix, clock ECO on the routed layout, release 1.0
==========================================================

This run is the first from a clean checkout after RTL freeze. It carries one RTL change and a
new flow stage.

The RTL change comes from a failing test. The new reset cases of the bench (``reset_alone``,
``reset_cross``, and ``resets`` and ``delay`` with the model's corrected reset rule) showed that
the LMS update kept the programmed STEP for one frame after ``rst_q_n`` took the ``clk_q`` domain
into reset, where the specification's Registers section reads every configuration output as its
reset value. ``ingress`` now gates STEP as it gates NCO_FREQ and the freeze request. Synthesis
then mapped the block into 157 um2 more cells (15,028 against 14,871 um2), so the starting
utilization of the frozen outline is 53.2% instead of 52.7%.

The new stage, ``make eco``, works on the routed database and aims at the two clock-tree
targets that R8 missed. It extracts the routed layout and measures every clock sink with the
clock report at the slow and the fast corner, one session each. Then, in one round:

- each divided-clock leaf buffer whose crossing registers arrive less than 5 ps after ``clk_f``
  at either corner gets delay on its output. A copy of the leaf buffer goes between it and its
  registers, which keeps their clock slew, and a small delay cell goes ahead of the copy for
  larger steps. The step is the smallest that brings the leaf's pairs into 5 to 62 ps at both
  corners, from the kit's tables at the loads seen here;
- each macro clock pin buffer is resized toward a 40 ps lead on the mean of the registers that
  feed its port, at the slow corner, with the arrivals that the steps above will give;
- hold is repaired with the routed parasitics and a 10 ps margin, with the scan enable lifted so
  that shift paths within one tree are covered too;
- new and resized cells are legalized with every other cell locked and one free site on each
  side, their supplies are connected, pin access is computed again and the changed nets are
  routed.

The final stage then reads the ECO's database.

Attempts on the two clock targets
---------------------------------

The specification asks for divided clocks 0 to 70 ps after ``clk_f`` at every crossing register
pair, and for each SRAM clock pin 30 to 50 ps ahead of the registers that drive it.

1. Placement-parasitic branches (R7, R8). Each macro pair got its own branch, tuned in rounds on
   arrivals measured with placement parasitics. Routing moved the branches by 1 to 67 ps, so
   the lead missed (12.8 to 38.7 ps in R8) and the ``clk_q`` window was not addressed.
2. ECO rounds with incremental routing. On R9's routed database the first round placed 103 leaf
   steps, resized 26 pin buffers and inserted 162 hold buffers. The router, working only on the
   591 changed nets, stopped three times on flop SE pins beside new cells that had no access
   point (DRT-1231). Each restart began from the unfinished wiring of the one before, and
   routing ended with 519 violations (shorts and spacing on M1 to M3) that 64 iterations did not
   clear. A trial of the same round on a copy of R8 was stopped by the memory limit while the
   flow's own routing ran beside it.
3. ECO with pin access for every instance. With the supplies of the new cells connected and pin
   access computed again before routing, the router reroutes the whole design (13,296 violations
   after its first pass, none after seven passes, like the flow's own detailed routing). The
   first round then met the crossing window at both corners. Its second round would have added
   delay to 60 leaves whose pairs were between 1 and 5 ps after ``clk_f`` at the fast corner,
   pushing ``clk_q``'s latest registers up by about 22 ps while its skew with the register files
   was already 80.7 ps, and every round reroutes the whole design again. The stage therefore
   stops after one round.

Clock report before and after the ECO, from the stage's own measurements (``5_4_clock_eco.rpt``,
the flow's extraction, one corner per session):

================================ ===================== =====================
Figure                           R9 routed, before     R9 after the ECO
================================ ===================== =====================
clk_q after clk_f, SS            -18.6 to 51.2 ps      16.2 to 51.5 ps
clk_q after clk_f, FF            -19.6 to 37.6 ps      1.3 to 37.8 ps
clk_h after clk_f, SS            17.6 to 42.4 ps       35.3 to 57.1 ps
clk_h after clk_f, FF            -4.7 to 10.0 ps       4.7 to 19.2 ps
macro lead, SS                   -1.3 to 33.0 ps       26.2 to 40.1 ps
pins outside 30 to 50 ps         29 of 36              4 of 36
clk_q skew with the macros, SS   75.5 ps               80.7 ps
clk_q skew with the macros, FF   58.2 ps               59.2 ps
insertion clk_f / clk_h / clk_q  323 / 346 / 347 ps    323 / 362 / 352 ps
================================ ===================== =====================

The window is now met at every crossing pair at both corners. Two figures still miss. Four
register-file clock pins lead their registers by 26.2 to 29.9 ps, because the lead was aimed with
the arrivals measured before the ECO's routing, which then rerouted the whole design. The skew of
``clk_q`` with the register files is 80.7 ps at SS, 0.7 ps over the limit: the delay steps moved
the latest ``clk_q`` registers from 346.7 to 352.2 ps, while the earliest register-file pins,
aimed 40 ps ahead of their drivers, stay at 271.5 ps. Lead and skew pull against each other
here, since a 40 ps lead on drivers whose mean is 311.6 ps leaves only 40 ps above that mean for
the latest register. A second round would need a planner that holds the skew as well, with
routing that keeps the rest of the design as it is.

The ECO's hold repair ran before its routing. Read with the routed parasitics, one scan hop
(``u_tap_window.hist_word[4][44]`` SI) was 1.6 ps short at FF, so ``make hold`` added two
buffers with the routed parasitics, and the router cleared its 53 violations in four passes.

Failed or not done along the way: the ECO trial on a copy of R8 was ended by the memory limit;
a second copy of the build for a fallback run repeated synthesis, because its stage keys did
not match across build folders, and was stopped; and a concurrent second ``make eco`` in the
clean build rewrote the flow's variable file under the first, so the floorplan stage ran again
(its inputs' key came out unchanged, and every later stage was reused).

Worst paths
-----------

``make path-report`` on R9's final database (flow extraction, one mode and corner per session,
the sign-off constraints with their derates) gives the worst path of each group. Setup is at the
slow corner, hold at the fast corner, in ps:

=================== ========== ========= =========================================================
Group               Setup SS   Hold FF   Worst setup path
=================== ========== ========= =========================================================
clk_f internal      +18.3      +15.5     ``u_nco_mixer.sine_delay[3][5]`` to
                                         ``u_lms_update.u_downconvert.i_sin_lower[21]``
clk_h internal      +975.7     +6.6      ``u_interp_stage1.z1_i[0]`` to ``u_interp_stage2.branch_b_i[0]``
clk_q internal      +1808.6    +5.7      a tap window word to a lockup latch
clk_f to clk_h      +220.6     +176.5    ``u_clock_reset.frame_phase[0]`` to ``u_interp_stage1.z1_q[9]``
clk_h to clk_f      +582.1     +74.0     ``u_interp_stage2.branch_b_q[8]`` to ``est_q[8]``
clk_f to clk_q      +280.4     +62.7     ``u_frame_handoff.sweeping_q`` to ``u_ingress.nco_freq_reg[23]``
clk_q to clk_f      +135.2     +69.4     ``u_tap_window.hist_ok[0]`` to ``u_weight_engine.basis[3]``
clk_q to clk_h      +1575.9    +54.6     ``u_interp_stage1.branch_valid`` to ``z1_valid``
clk_h to clk_q      no path    no path
sync in             +239.2     +47.0     ``sync_in`` to ``u_clock_reset.sync_r``
envelope in         +3165.8    +26.5     ``env_cfg`` to ``u_ingress.port_cfg``
upstream in         +212.6     +50.6     ``us_i[12]`` to ``u_subtractor.upstream_i[12]``
cancelled out       +79.4      +72.3     ``u_subtractor.cancel_q[8]`` to ``cancel_q[8]``
response out        +2966.8    +85.8     ``u_clock_reset.u_rst_q_sync.sync_stage[2]`` to ``rsp_valid``
weight bank read    +303.2     +164.6    ``g_bank[1]`` to ``u_lms_update.write_word[16]``
weight bank write   +163.6     +10.3     ``u_clock_reset.frame_phase[0]`` to ``g_bank[0]``
delay line read     +3232.1    +184.7    ``g_ram[12]`` to ``u_delay_line.dl_word[27]``
delay line write    +3036.2    +20.6     ``u_ingress.delay[1]`` to ``g_ram[14]``
scan shift          +4411.7    +5.7      within one tree (``scan_clk``, 10 ns)
=================== ========== ========= =========================================================

What limits ``clk_f`` is now a register path, not the bank write of R8. The path from the NCO
sine delay line into the LMS downconverter has 21 stages (a BUFx2 on the flop's 11-load output,
then a chain of XOR2 and AO21 cells, 872.5 ps of cells and 12.5 ps of wire). Its clock costs
more than its logic margin: the launch register sits on the ``clk_f`` register branch, which the
tree builder lengthened with three delay buffers, and arrives at 316.5 ps, while the capture
register hangs behind the LMS clock gate and arrives at 259.5 ps. The 57 ps of skew, of which
8.6 ps come back as reconvergence pessimism, is as large as the rest of the margin. What we
would try next, in order of effort: delay the gated LMS branch by about 20 ps at its gate
output, which the ECO's leaf steps could do (checking hold at the gated registers, +15.5 ps at
FF), then size the BUFx2 on the flop output and move the XOR chain to SLVT (4.8% of the cells
are SLVT, against a limit of 25%). The bank write path of R8 (+17.4 ps) is at +163.6 ps here,
because the ECO's pin buffers moved the bank clocks later.

Hold buffers
------------

R9 holds 10,437 hold buffers (``make path-report``; 7,861 from the repair after the tree,
2,205 from its shift-mode step and 371 added later, at global route, by the clock ECO and by the
last hold repair). Each buffer counts once, under the worst hold path through it, at the corner
where that path has the lower slack without hold buffers:

============================================== ========= =========== ================================
Class (mode, corner)                           Buffers   Chain       Slack without buffers, median
============================================== ========= =========== ================================
scan hop Q to SI, functional mode (FF)         5,789     1 to 2      +9.0 to +13.4 ps
short path within one clock (FF)               1,009     1 to 2      +10.4 to +17.9 ps
tree offset between clocks, functional         805       4 to 10     -25 to +28 ps
shift mode, D path across trees                1,184     5 to 8      -19 to -27 ps
shift mode, SRAM input across trees            504       6 to 8      -29 to -38 ps
SRAM input hold, functional and shift          274       2 to 7      -5 to +20 ps
input ports (0 ps minimum delay)               475       5 to 13     -14 to -76 ps
shift mode, scan hop or D path in one tree     397       1 to 4      +2 to +18 ps
============================================== ========= =========== ================================

The causes are those found on R8. OpenSTA keeps the hold check on a scan flop's SI pin in the
functional mode, and a bare Q to SI hop keeps only about 10 ps without a buffer, under the 20 ps
margin of the repair after the tree, so nearly every hop got one (5,247 of the buffers sit on
SI paths that hold without any buffer). The crossings between ``clk_f`` and the divided clocks
were repaired with both corners in one session, where a divided clock takes the slow corner's
source latency at the fast corner, so their chains are about 50 ps longer than sign-off needs.
In the shift mode ``clk_h`` and ``clk_q`` skip the divider and arrive 30 to 40 ps before
``clk_f`` (mean early arrivals at FF: 185.4, 159.0 and 147.7 ps), so every path from a divided
tree into a ``clk_f`` register or weight bank takes a chain of five to eight buffers. None of
these classes was fixed at the tree in this run: the clock ECO changes only leaf buffers, and
closure had no room for another round. The breakdown stands for later power and area recovery.
The slacks without buffers subtract each buffer's cell and input wire from the routed path, so
they are estimates.

Sign-off
--------

R9 was built in an empty build folder from a clean checkout at eight threads, with
``make route``, ``make eco``, ``make hold`` and ``make views``. Sign-off and the own checks, the
two halves of ``make signoff``, then ran on that database: ``signoff run
signoff/vashka_src.toml --record`` and ``make own-checks``. (A first ``make signoff`` with
``SIGNOFF_ARGS="--record --release"`` on the make command line was stopped in its third minute:
make passes a command-line variable down to the flow, whose stage keys then changed, and it had
begun to repeat synthesis. Sign-off refuses ``--record`` with ``--release`` in one run anyway.)
The record run ended in SIGNOFF PASS with 28 checks passed. Lock had nothing to compare in that
build folder, and frozen, antenna, levels and faults had nothing to judge.

============================== ================ ================
Sign-off figure                R8               R9
============================== ================ ================
setup slack, func SS           +17.4 ps         +18.3 ps
hold slack, worst (FF)         +14.7 ps         +5.7 ps
hold slack, shift SS           +33.1 ps         +24.5 ps
synthesized cells              69,131           70,922
placed cells, final            81,234           83,367
cell area                      9,896 um2        10,090 um2
wire length                    349,156 um       351,189 um
power on the workload          92.04 mW         92.31 mW
IR drop                        1.23%            1.23%
DRC and router violations      0                0
============================== ================ ================

The own checks all pass except the clock report: the clock simulations on the RTL and on the
routed netlist (the same alignment table), xprop, loop latency, both mutant proofs, the scan
shift simulation (five chains of 725 flops, three of 724), the Vt mix (5.4% SLVT) and the
read-back of the views. The clock report on the final database gives the three misses now in
``signoff/pending`` (record: clock report of R9). The last hold repair's routing moved the
``clk_q`` skew from 80.7 to 80.9 ps and the earliest fast-corner crossing from +1.3 to -0.3 ps.

Release 1.0
-----------

With the record committed, ``signoff run signoff/vashka_src.toml --release`` on the same
database, with the locked limits in reach, ended in SIGNOFF PASS: 30 checks passed, among them
lock (2 of 2), rebuilt (6 of 6) and record (19 of 19), and frozen, antenna, levels and faults
had nothing to judge. The project's own clock report is not one of sign-off's checks, so its
three misses, which stand in ``signoff/pending`` under keys of the project, do not show in that
verdict. Release 1.0 is therefore not signed off as this project
defines it, and the README says so.
