R14: release 1.4, the clears with the clk_q domain
===================================================

R14 is release 1.4's build. Release 1.4 is the ECO on release 1.2's final database with the
bypass of release 1.3 and two mends of reset faults that put wrong cancelled samples on the east
port with ``cancel_valid`` high. Release 1.2's sources are locked, so both mends are in the
patches of ``eco/``, as the bypass is.

Causes
------

The basis generator's three ``clk_q`` stages had no reset, and ``rst_f_n`` stops ``clk_q``. At
the first ``clk_q`` edge after the release, stage 1 took the sample still held in the envelope
port register, whose valid bit clears at that same edge, while stages 2 and 3 held older data.
The delay line restarts its pointer and fill count with the ``clk_q`` reset and writes from the
first frame out of reset, so entry 0 took a word from the old pipeline and entry 1 the basis of
the old port register sample. The first valid window (fill D + 4) reads entries 4 to 1, so tap 3
took entry 1. The one-frame margin of the fill count covers entry 0 only. At power-up the flops'
start state took the old sample's place. It showed whenever tap 3's weight at that bin was not
zero when the window first filled.

The commutator's valid bit was gated with the ``clk_h`` domain's reset but not with the ``clk_q``
domain's. While the ``clk_q`` domain is in reset the ingress gives NCO_FREQ as 0, so the phase
stops from the first cycle in reset (r), but the samples behind the tap window stayed valid and
were mixed at the stopped phase. At 300 MHz those of cycles r + 7 to r + 14 were rotated by up
to 8 x 108 degrees, subtracted, and passed to the LMS loop as valid residuals.

A reading of every ``clk_q`` and ``clk_h`` register without a reset found no third path of this
kind: each of the others is covered by a reset valid bit as deep as its data, by the delay
line's fill and ok bits, or by ``frame_lost``.

Fix
---

In the patched RTL every basis register resets synchronously with ``rst_q_sync_n``, and C's valid
bit also needs the ``clk_q`` domain out of reset. In the netlist edit (``eco/edit.tcl``) each of
the 191 basis registers that synthesis keeps gets an AND2 in front of its D pin, placed next to
it. The registers are split by place into 16 groups of at most 16, each with a BUFx2 leaf of the
reset at its middle, and the leaves hang on one BUFx4 root at the middle of all 191, driven from
the nearest net of the existing ``rst_q_sync_n`` tree. A first trial on release 1.2's placed
database (``3_place.odb`` of this build) hung 14 of the 16 leaves on one tree net, up to 112 um
from its driver, which the root avoids. The commutator's valid bit gets one AND2 and a leaf from
the tree net nearest to it.

Tests
-----

The patched case generator adds two cases, and six earlier ECO cases change with the model:

============== ======================================================= ==============================
Case           Stimulus                                                On release 1.3's RTL
============== ======================================================= ==============================
reset_basis    (1500, -900) in the port register across a 4-cycle      (-25, 16) for (0, 0) in cycle
               ``rst_f_n``, no sample after it, upstream 0, D = 1000,  5568, when the window first
               frozen, bank 3 bin 56 w3 = (16384, 0)                   fills
reset_q_nco    ``rst_q_n`` alone for 8 cycles from each frame phase,   the estimate still subtracted
               NCO_FREQ 0x4CCCCCCD, echo traffic                       from cycle r + 7
============== ======================================================= ==============================

Both were built and run in Verilator on release 1.3's and release 1.4's patched copies, with the
patched bench. On release 1.3's RTL the two new cases fail, and so do the regenerated delay,
resets, reset_alone, reset_cross, bypass_resets and bypass_reset_min. On release 1.4's RTL all
twelve runs pass. Two planted faults undo the mends, and the faults check of the ECO
configuration sees each fail the bench: the basis generator without its clear in ``resets`` and
``reset_alone``, and C's valid bit without the ``clk_q`` term in ``delay``. The patched model's
two new tests fail on release 1.3's model and pass on release 1.4's.

Build
-----

A clean clone of commit f6851d4 built release 1.2 into an empty build folder with ``make views
eco-views`` at eight threads, from 05:35 UTC. Release 1.2's sources and flow are the same at
f6851d4 and at the ECO's commit 048770a. The command was stopped by its process group once
release 1.2's views were written and release 1.3's ECO stage had begun (08:54), the clone was
moved to 048770a, and ``make eco-views`` built the ECO: the patched copy, its synthesis, the ECO
stage on release 1.2's final database, the final report, the GDS and the views. Sign-off and the
own checks then ran from the development checkout with its build folder linked to the clone's.
This is two commands on one folder, not one ``make signoff`` from an empty folder.

Release 1.2's LEF, pin table, both Liberty models and both SDC views came out byte-identical to
the committed ``views/``, which are R12's. Its sign-off in the clone ended in SIGNOFF PASS (29
checks, record 19 of 19), with the lock check not applicable there, since the clone has no
locked copy beside it.

=========================================== =========================== ====================
Step                                        R14 (minutes)               R13 (minutes)
=========================================== =========================== ====================
release 1.2 flow, stages                    193.4                       141.1
  synthesis, floorplan, placement, trees    1.8, 1.3, 10.3, 6.5         1.5, 1.1, 6.5, 4.6
  routing with fill                         47.1                        32.3
  clock trim                                41.8                        28.5
  last repair and power swap                78.5                        62.0
  pin trim, final stage                     1.5, 4.6                    0.8, 3.9
ECO stage, edit to GDS                      58.9                        43.5
  edit and placement timing                 0.9                         0.4
  routing of the function cells             23.0 (223 cells)            17.0 (13 cells)
  extraction and the four hold sessions     3.3                         2.5
  placement of the hold buffers             0.5 (135)                   0.4 (136)
  routing of the hold buffers               22.4                        17.0
  extraction and the four timing sessions   3.3                         2.2
  final report and GDS                      5.6                         4.1
=========================================== =========================== ====================

Release 1.2's stage times are the ``done in`` lines of the flow's stage keys, and the ECO's steps
the wall clock between its logs' last writes. R14's flow shared the machine with bench runs of
the patched copy during its first 30 minutes and with nothing of this project afterwards, and
each stage took 25 to 45% longer than R13's. Its results equal R13's, so the time does not come
from the flow.

The ECO stage
-------------

The edit found the same objects as in R13 for the bypass and added 223 cells: the 13 bypass
cells, 191 AND2 clears, 16 BUFx2 leaves and a BUFx4 root, and the estimate valid bit's AND2 and
leaf. The clk_q reset tree it found has 9 nets. Placement timing at SS with placement parasitics
gave the new paths ample slack:

.. code-block:: text

   through eco_estimate_clear/Y (rst_q_sync_n to est_valid, clk_q to clk_f)   +571.8 ps
   through eco_basis_clear_*/Y (setup, four worst)                          +2435.8 ps
   through eco_basis_clear_*/B (hold, four worst)                            +377.5 ps
   worst setup slack of the design at placement                                +12.8 ps

Both incremental routes ended with 0 violations and every loaded net wired (75,455 nets after
the function cells, 75,590 after the hold buffers). The hold sessions added 126 buffers in the
shift mode and 9 in the functional mode at FF, and none at SS. The cells and rerouted nets are
listed in ``runs/r14_eco_changes.txt`` (generated by ``eco/changes_list.sh``): 431 nets of the
function cells and 269 of the hold buffers.

Sign-off
--------

``signoff run signoff/vashka_src_eco.toml --release`` on R14 ended in SIGNOFF FAIL: 31 checks
passed, antenna and levels were not applicable, and equivalence failed (excerpt):

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 908 s
           error registers: 4 of 5829 registers' next states are undecided: u_basis_gen.s1_m2[23], u_basis_gen.s2_m4[24], u_ingress.step_reg[4], u_basis_gen.s1_m2[23]
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 3 of 20330 compare points rest on 20000 random cycles (u_basis_gen.s1_m2[23], u_basis_gen.s2_m4[24], u_ingress.step_reg[4])
   PASS  frozen       5 of 5 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL vashka_src_eco (not signed off): 31 passed; failed: equiv; not applicable: antenna, levels

The undecided registers are the top bit of the squarer sum in stage 1 and of the fourth-power
product in stage 2. In the layout their logic is release 1.2's mapping with the clear's AND
after it, while the synthesis of the patched RTL maps the clear into the arithmetic, so the
check has to prove two different multiplier structures equal. In R13, where the basis generator
was unchanged, equivalence passed. A trial synthesis that kept each stage's next value on a
kept wire, to hold the arithmetic apart from the clear, was compared in an ``--only equiv`` run
and did worse: 68 registers differed or had no partner, because the kept wires renamed the
stage registers. It was not committed. A second ``--only equiv`` run with ``patience = 16`` in
a trial copy of the configuration (against the committed 4) gave the same 4 undecided registers
in 302 s, since the check's conflict limit of 50,000 does not grow with patience.

=================================== =========================== ===========================
Figure                              R13 (release 1.3)           R14 (release 1.4)
=================================== =========================== ===========================
cells added, removed, moved         149, 0, 0                   358, 0, 0
nets rerouted                       341                         750
placed cells                        74,493                      74,702
cell area (um2)                     9,455                       9,473
setup, functional SS                +13.7 ps                    +13.7 ps
hold, shift FF and SS               +3.7, +17.3 ps              +4.7, +17.8 ps
hold, functional FF and SS          +6.3, +9.7 ps               +6.2, +9.7 ps
power on the workload, TT           91.61 mW                    91.62 mW
static IR drop                      1.23%                       1.23%
clock insertion, SS                 323.5, 362.5, 357.7 ps      323.5, 362.5, 357.7 ps
scan chains                         724 to 726 flops            724 to 726 flops
=================================== =========================== ===========================

Every own check of ``make eco-own-checks`` passed on R14's ECO database: the clock simulation on
its netlist, xprop and loop latency on the patched RTL, the SI proof (5,799 SI pins cut, its
self-test failing as it must), the scan shift of all eight chains, the Vt mix (1.8% SLVT), the
clock report in both modes at both corners, the power split (91.6247 mW, equal to sign-off's),
the read-back and repeat of the views and the pin-order check. The own checks ran from the
development checkout while the release run read the same build folder, with the step that
recopies the patched sources left out so that the two could not collide.

Release 1.2's ``signoff run --release`` on R14's build ended in SIGNOFF PASS with 30 checks.

What failed or went unchecked
-----------------------------

- Release 1.4 is not signed off: equivalence is undecided on the 4 registers above.
- R14 is not one ``make signoff`` from an empty folder (see Build).
- ``signoff run --record`` was not run for release 1.4, so ``runs/signoff.csv`` still holds R13's
  figures; the release run's record check compared R14 with them and passed.
- The drc check ran its deck on 65 of the die's 325 windows, as before, and no other seed was
  drawn on R14.
- The power-up case of the basis generator's clear has no case of its own (Vashka-SRC verification
  notes, Weaknesses we know of).
