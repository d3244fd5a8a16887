R15: release 1.4 laid out anew from the patched RTL
===================================================

R15 is release 1.4's own layout: release 1.2's flow, stage for stage and with the same settings,
run on the copy of the RTL with the patches of ``eco/`` applied (bypass, the basis generator's
clear with the ``clk_q`` domain, and the commutator's valid bit gated with the ``clk_q`` domain's
reset). It replaces R14's ECO database, whose sign-off failed its equivalence check because the
layout kept release 1.2's mapping of the basis generator's arithmetic with the clears after it,
while the reference synthesis mapped the clears into the arithmetic (run record R14). Here the
layout and the reference are the same synthesis.

Build
-----

``make r14-final`` runs the Makefile's flow targets with ``WORK_HOME=build/release_1_4`` and
``RTL_DIR=build/eco/src/rtl``, so the stages are keyed by content as release 1.2's are. R15 was
started from the development checkout at commit 4dcee3b, in the build folder that already held
R14's build of release 1.2, at eight threads, with ``make final`` and those two variables on the
command line (the same command that ``make r14-final`` gives). ``make eco-views`` then reused
every stage by its key and wrote the views. During the flow the machine also ran a CI run at four
threads (its first 45 minutes), release 1.2's sign-off at six jobs and release 1.2's own checks.

=========================================== =========================== ====================
Stage                                       R15, release 1.4 (minutes)  R14, release 1.2
=========================================== =========================== ====================
synthesis, floorplan                        1.8, 1.6                    1.8, 1.3
global and detailed placement               5.1, 4.0                    5.6, 4.7
trees and their repair                      5.7                         6.5
routing with fill                           47.2                        47.1
clock trim                                  42.9                        41.8
last repair and power swap                  82.9                        78.5
pin trim, final stage                       1.6, 4.6                    1.5, 4.6
total                                       197.5                       193.4
=========================================== =========================== ====================

The stage times are the ``done in`` lines of the flow's stage keys.

Through the flow
----------------

The patched RTL synthesises to 70,030 cells against release 1.2's 70,922, and the scan swap
gives 5,799 scan flops, two more than release 1.2. The floorplan, macro places and pin shapes
come out the same: the 139 pin shapes of the globally placed database equal release 1.2's.

==================================== ============================ ============================
Step (slow corner unless named)      R15, release 1.4             R12/R14, release 1.2
==================================== ============================ ============================
placement, clk_f setup               -22.6 ps, 30 failing         -5.1 ps, 10 failing
after the trees, clk_f setup         +0.5 ps                      +1.0 ps
global route, clk_f setup            +0.8 ps, no overflow         -1.8 ps
detailed route                       0 violations                 0 violations
last repair, hold buffers            866 and 42 in two rounds     702 and 52
power swap, SLVT to LVT              5,748 cells                  8,937 cells
final cells                          73,467 (70,657 placed)       74,344 (71,516 placed)
==================================== ============================ ============================

The worst placement path was in the LMS update (``read_word[4]`` to ``write_word[29]``), whose
RTL did not change: the flat synthesis maps the whole design anew. The tree stage's repair closed
it.

Sign-off
--------

``signoff run signoff/vashka_src_eco.toml --record`` on R15 ended in SIGNOFF PASS with 31 checks
(antenna, levels and record not applicable) and wrote release 1.4's rows of
``runs/signoff.csv`` (excerpt):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  rtl          7 of 7 items passed, 513 s
           note: not a full proof: 4 of 20330 compare points rest on 20000 random cycles (u_basis_gen.s2_m4[19], u_basis_gen.s1_m2[23], u_basis_gen.s2_m4[24] and 1 more)
   PASS  drc          3 of 3 items passed, 616 s
           note: the deck ran on 65 of the die's 325 windows; --seed draws others
   PASS  faults       5 of 5 items passed, 74 s
   SIGNOFF PASS vashka_src_eco: 31 passed; not applicable: antenna, levels, record

The fourth point of the rtl note is ``u_ingress.step_reg[4]`` (the check's ``points.txt``).
Equivalence decided every register against the flow's own synthesis.

``signoff run signoff/vashka_src_eco.toml --release`` then ran on commit 4439ba7, which holds the
views and the record, with this record and the other documents still uncommitted edits in the
checkout: SIGNOFF PASS with 32 checks (antenna and levels not applicable), record 19 of 19.

=================================== =========================== ===========================
Figure                              R14 (ECO, not signed off)   R15 (own layout)
=================================== =========================== ===========================
cells at synthesis                  70,811 (reference)          70,030
final cells                         74,702                      73,467
cell area (um2)                     9,473                       9,360
setup, functional SS                +13.7 ps                    +28.1 ps
hold, shift FF                      +4.7 ps                     +2.9 ps
hold, functional FF, SS             +6.2, +9.7 ps               +3.8, +18.2 ps
power on the workload, TT           91.62 mW                    91.39 mW
static IR drop                      1.23%                       1.23% (VDD), 1.17% (VSS)
wire length                         342,318 um                  344,015 um
scan chains                         724 to 726 flops            seven of 725, one of 724
=================================== =========================== ===========================

Release 1.4's LEF is byte-identical to release 1.2's, and so are the pin rows of its pin table.

Own checks
----------

The own checks of ``make eco-own-checks`` were run one by one on R15, with the same commands and
output folders, while sign-off's record and release runs read the same build folder; the step that recopies the
patched sources was left out so that the two could not collide. Passed: the clock simulation on
the netlist, xprop and loop latency on the patched RTL, the SI proof (5,799 SI pins cut, 74,284
points proven, its self-test failing as it must), the scan shift of all eight chains with the stitcher's own report (seven of 725 flops and one
of 724, no mismatch), the Vt mix (1.6% SLVT), the power split
(91.3879 mW, equal to sign-off's, both self-tests failing as they must), the read-back and repeat of
the views and the check of the pin rows against release 1.2's pin table. Release 1.2's sign-off
(``signoff run signoff/vashka_src.toml``, 30 checks) and ``make own-checks`` passed again on the
same build folder during the flow.

The clock report failed at the slow corner (``make clock-report`` on R15's final database):

.. code-block:: text

   == functional mode, slow corner
   PASS  insertion delay clk_f 290.2 ps, limit 350 ps
   PASS  insertion delay clk_h 330.1 ps, limit 420 ps
   PASS  insertion delay clk_q 357.0 ps, limit 420 ps
   PASS  skew clk_f, registers and macros, 32.1 ps, limit 80 ps
   FAIL  skew clk_q, registers and macros, 82.0 ps, limit 80 ps
   PASS  clk_h after clk_f, 43.6 to 66.9 ps, window 0 to 70 ps
   FAIL  crossing skew clk_f/clk_q, 1378 pairs, worst 82.0 ps, limit 80 ps, 7 pairs over
   FAIL  clk_q after clk_f, 18.9 to 82.0 ps, window 0 to 70 ps, 46 pairs outside
   PASS  macro lead, 36 pins, 32.2 to 46.8 ps, window 30 to 50 ps
   == shift mode, slow corner
   FAIL  skew scan_clk, registers and macros of all three trees, 82.0 ps, limit 80 ps

The fast corner passes in both modes (``clk_q`` skew 61.0 ps, ``clk_q`` after ``clk_f`` 7.6 to
51.4 ps, ``scan_clk`` 61.0 ps).

Cause. The ``clk_f`` tree of this layout is about 30 ps shorter than release 1.2's (290.2 against
322.6 ps at SS), while the ``clk_q`` tree is as long (357.0 against 358.0 ps), so the crossing
registers of ``clk_q`` sit later behind their ``clk_f`` partners. The clock trim only adds delay
to divided-clock leaves that lie under the window, and lifts early ``clk_q`` leaves into its band,
so it cannot pull a late pair back. A sink table of the final database at both corners (the
clock report's ``SINK_TABLE``, read outside the build) gives the detail:

- The ``clk_q`` skew of 82.0 ps, and the same ``scan_clk`` figure, come from one register:
  ``u_basis_gen.s2_psi1_q[14]`` at 356.97 ps, on a copy of leaf 52 that the trim's band step
  added, 4.2 ps after the next latest ``clk_q`` register (352.74 ps). The earliest ``clk_q`` sinks
  are four delay-line read clock pins at 275.0 to 275.9 ps. Without that one register the skew
  would be 77.7 ps. The band step aimed the leaf's registers (299.5 to 311.3 ps before it) into
  its band of 322.5 to 352.5 ps, and this one came out 4.5 ps above the band's top.
- The sink table lists 45 crossing pairs above 70 ps (the report counts 46). Their ``clk_f`` side
  is on three leaves of the register tree (79 to 81: the weight engine's frame sums and
  accumulators, 269.4 to 273.1 ps, pairs up to 82.0 ps after them at SS and no less than 12.6 ps at
  FF) or on seven leaves behind the LMS update's clock gate (leaves 13, 15 and 17 to 21: pairs up
  to 74.8 ps at SS and no less than 8.9 ps at FF). Their ``clk_q`` side is the tap window's and the
  first interpolator stage's leaves (114 to 136), at 344 to 353 ps.

So about 12 ps more at SS on leaves 79 to 81, and 1 to 5 ps on the seven gated leaves, would bring
every pair inside. The fast corner leaves little room for that: the same pairs are at least 12.6
ps (leaves 79 to 81) and 8.9 ps (gated leaves) after ``clk_f`` there, while a copy of a leaf
buffer added 20.8 ps at SS and 12.1 ps at FF in R10, so leaf 81 needs a smaller step than a
copy. The skew needs either that one register earlier or the four read clock pins about 4 ps
later.
No such step was made in R15. A scratch trial outside the build swapped the buffers of ``clk_f``
leaves 79 to 81, 15 and 17 to 20 and the buffers of the four earliest read clock pins from SLVT to
LVT on a copy of R15's final database (one footprint, so no routing changes) and ran the clock
report with R15's parasitics: each swap added about 5 ps at SS and 1.5 ps at FF, the ``clk_q`` skew
came to 79.8 ps, and 15 pairs stayed above the window, up to 76.7 ps, on leaves 79 to 81 and three
gated leaves (10, 13 and 21), which the trial had not swapped. Leaves 79 to 81 share their parent
with ten other leaves, so they need about 7 ps more from placed cells, such as the trim's copy
step. The trial's database was not signed off and is not in the repository.

A first clock mend was then tried as a scripted stage on R15's final database, with the ECO
stage's routing and hold steps (``eco/eco.mk``) and an edit of its own: a copy of the register
tree's leaf buffer for the twelve ``frame_sum_q`` registers with pairs above 78 ps (at least 47
ps at FF), a copy on gated leaf 20 (at least 21 ps at FF), LVT on gated leaves 10, 13 to 19 and 21
and on the buffers of the ten earliest read clock pins. The edit placed two cells and swapped 19.
Its incremental detailed routing went from 94 to 72 violations in two passes, then stopped on
DRT-1231 at the SI pin of ``u_weight_engine.frame_sum_q[6]`` beside the new copy, was started
again with that net's wires removed, and ended with 72 violations after 32 minutes, so the stage
stopped before its hold repair. Its scripts are not in the repository, and the clock budgets are
still missed.

What failed or went unchecked
-----------------------------

- The clock report fails at SS on the ``clk_q`` skew (82.0 against 80 ps), the ``clk_f`` to
  ``clk_q`` crossing skew (82.0 ps, 7 pairs over 80) and window (46 pairs above 70 ps), and the
  ``scan_clk`` skew over the three trees (82.0 ps). These are the specification's clock budgets
  (Vashka-SRC specification, Clock trees and latency budget), which sign-off does not judge. ``make signoff`` and
  ``make eco-own-checks`` therefore exit 1 on R15.
- R15 is not one ``make signoff`` from an empty folder: release 1.2's stages came from R14's
  build in the same folder, and the sign-off and own-check steps of ``make signoff`` were run
  one by one.
- The drc check ran its deck on 65 of the die's 325 windows. ``signoff run --only drc`` with
  ``--seed 2`` and ``--seed 3``, each with its own output folder, passed on R15 too (37,516 and
  38,153 markers in rules that stock blocks break, not judged). Which windows the three draws
  share was not read.
- The rtl check rests 4 compare points on random cycles (above); equivalence decided them.
