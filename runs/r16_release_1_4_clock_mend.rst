R16: release 1.4's clock mend on its own final database
========================================================

R16 mends the three clock budgets that release 1.4's layout (run R15) missed at the slow corner:
the ``clk_q`` skew with the macros (82.0 ps against 80), the window of ``clk_q`` after ``clk_f``
(46 pairs above 70 ps, up to 82.0) and the ``scan_clk`` skew over the three trees (82.0 ps
against 80), all budgets of the Vashka-SRC specification, Clock trees and latency budget. It is a
scripted stage on R15's final database, built by ``make r14-clock-mend`` into
``build/release_1_4_clock``, and R15's database is its only input from the flow.

Build
-----

The stage has two parts, each keyed by the content of its inputs (``eco/keyed.py``):

- ``make r14-clock-route``: the stage of ``eco/eco.mk`` with the edit of
  ``eco/clock_edit.tcl``, its routing, hold repair, routing of the hold buffers and timing checks;
- ``make r14-clock-mend``: the LVT swap of ``eco/clock_swap.tcl`` on that routed database, the
  timing checks again (``eco/timing.mk``), and the flow's final report and GDS.

R16's routed edit was built from the checkout at commit 15d1cdb with the edit scripts and the
Makefile target of the first clock mend (run record R15) as uncommitted files, and with
``ECO_PIN_ACCESS=1`` added, in one target whose recipe ran ``do-eco`` and then the final report
and GDS, at eight threads, in 62.1 minutes. Commit 06c2b12 holds those files unchanged but for
the split. The stage was then split in
two (commit 06c2b12) so that the swap would not route again. The split's first part has the
same recipe and the same input files as that run; its key was written by running the target once
with the flow command replaced by ``true`` (``make -o r14-final r14-clock-route
R14C_ORFS=true``), so it reused R16's routed database. A build from an empty folder runs both
parts. The second part took 5.2 minutes.

Both parts were then run again from a fresh clone of commit 23a3f1c, with R15's build folder
linked in and ``make -o r14-final -o eco-src r14-clock-mend`` at eight threads (56.6 and 5.0
minutes). The rebuild wrote the same two stage keys, the same new-cell and hold-buffer lists and
the same router violation counts, and a final netlist, DEF and SDC byte-identical to R16's; its
SPEF differs only in the date line. Its GDS and database files were not compared beyond that.

=========================================== ===================== ==============================
Step                                        Minutes               Result
=========================================== ===================== ==============================
edit (2 cells placed, 19 swapped)           0.1                   worst setup +4.4 ps at SS with
                                                                  placement parasitics
routing of the edit, fresh pin access       27.5                  0 violations, every loaded net
                                                                  routed
hold repair, four sessions                  1.9                   28 buffers (func, FF), 126
                                                                  (shift, FF), none at SS
routing of the hold buffers, pin access     26.4                  0 violations
timing checks, four sessions                under 1 each          setup +22.45 ps (SS), hold
                                                                  +3.52 (shift, FF), +4.40
                                                                  (func, FF)
LVT swap of gated leaf 12, checks again,    5.2                   setup +22.49 ps, hold as before
final report and GDS
=========================================== ===================== ==============================

The edit (``eco/clock_edit.tcl``):

- a copy of the register tree's leaf buffer (``BUFx12_ASAP7_75t_SL``) between leaf 80 and the
  twelve ``u_weight_engine.frame_sum_q`` registers whose pairs with ``clk_q`` lay above 78 ps at
  SS (and at least 47 ps at FF), placed at their centroid;
- a copy of gated LMS leaf 20's buffer between the leaf and its registers;
- LVT in place of SLVT on gated leaves 10, 13 to 19 and 21 and on the buffers of the ten earliest
  delay-line read clock pins (``macro_clock_buffer`` 1, 3, 5, 11, 13, 15, 21, 23, 25, 27).

The first clock mend (run record R15) routed this same edit with the ECO stage's default of no
new pin access, and the router met DRT-1231 on an SI pin beside the first copy and stopped with
72 violations. R16 routes with ``ECO_PIN_ACCESS=1``, the pin access of every instance that the
flow's own clock and hold rounds take: the router then reworks the whole design (12,548
violations after its first pass, 0 after the eighth) in about the time of the failed run.

Clock report
------------

The clock report on the routed edit, before the swap (the report's script with a sink table, on
the routed database with the stage's parasitics), passed every budget but one at SS: one pair,
a register on gated LMS leaf 12 against a ``clk_q`` register on leaf 133, lay at 70.1 ps, 0.1 ps
above the window. Leaf 12 had not been in R15's misses (68.3 ps there); reworking the routing
moved the ``clk_q`` side of its pairs by about 1.6 ps. Its pairs spanned 19.8 to 70.1 ps at SS
and 8.5 to 48.2 ps at FF, so the LVT swap of its buffer (about +5 ps at SS and +1.5 ps at FF,
run record R15) brings them inside at both corners. The swap keeps the footprint, so nothing was
routed again.

On the final database (``make clock-report`` within ``make eco-own-checks``):

.. code-block:: text

   == functional mode, slow corner
   PASS  insertion delay clk_f 296.7 ps, limit 350 ps
   PASS  insertion delay clk_h 330.4 ps, limit 420 ps
   PASS  insertion delay clk_q 357.0 ps, limit 420 ps
   PASS  skew clk_f, registers and macros, 38.3 ps, limit 80 ps
   PASS  skew clk_h, registers and macros, 6.4 ps, limit 80 ps
   PASS  skew clk_q, registers and macros, 76.8 ps, limit 80 ps
   PASS  crossing skew clk_f/clk_h, 130 pairs, worst 66.4 ps, limit 80 ps
   PASS  clk_h after clk_f, 43.7 to 66.4 ps, window 0 to 70 ps
   PASS  crossing skew clk_f/clk_q, 1378 pairs, worst 67.4 ps, limit 80 ps
   PASS  clk_q after clk_f, 14.6 to 67.4 ps, window 0 to 70 ps
   PASS  crossing skew clk_h/clk_q, 65 pairs, worst 24.8 ps, limit 80 ps
   PASS  macro lead, 36 pins, 31.2 to 46.7 ps, window 30 to 50 ps
   == functional mode, fast corner
   PASS  skew clk_q, registers and macros, 58.8 ps, limit 80 ps
   PASS  clk_h after clk_f, 7.4 to 21.1 ps, window 0 to 70 ps
   PASS  clk_q after clk_f, 6.5 to 48.7 ps, window 0 to 70 ps
   == shift mode
   PASS  skew scan_clk, registers and macros of all three trees, 76.8 ps (SS), 58.8 ps (FF)

The ``clk_q`` skew is still set by the one late register of R15 (``u_basis_gen.s2_psi1_q[14]``,
357.0 ps); the earliest ``clk_q`` sinks are now read clock pins at 280.2 ps. The closest pairs to
the window's top are on gated leaves 19, 11 and 21 (67.4, 67.2 and 67.0 ps at SS); the closest to
its bottom at FF are on gated leaves 14 to 18 (6.5 to 8.0 ps).

Sign-off
--------

``signoff run signoff/vashka_src_eco.toml --record`` on the final database gave SIGNOFF PASS (31
checks) and rewrote release 1.4's rows of ``runs/signoff.csv`` (commit ee8f4b9, with the views of
``views/eco/`` and ``doc/images/layout_r16.png``). ``signoff run --release`` on commit 6041fb4,
with this record committed, gave SIGNOFF PASS (32 checks, record 19 of 19). ``signoff run --only
drc`` with ``--seed 2`` and ``--seed 3``, each with its own output folder, passed on R16 too
(37,539 and 38,125 markers in rules that stock blocks break, not judged).

==================================== ============================ ============================
Figure (sign-off unless named)       R16, clock mend              R15, release 1.4's layout
==================================== ============================ ============================
setup, func, SS                      +22.5 ps                     +28.1 ps
hold, func, FF / shift, FF           +4.4 / +3.5 ps               +3.8 / +2.9 ps
static IR drop, VDD / VSS            1.23% / 1.17%                1.23%
power on the workload at TT          91.40 mW                     91.39 mW
cell area                            9,372 um2                    9,360 um2
final cells (flow report)            73,623                       73,467
hold buffers                         866 + 42 + 154               866 + 42
wire length                          344,189 um                   344,015 um
==================================== ============================ ============================

The worst setup path is in the LMS update (``read_word[0]`` to ``write_word[22]``), whose
registers sit on gated leaves that the swaps made later. The pin rows of the pin table are
unchanged; its insertion rows moved with the copies (``clk_f`` registers up to 279.8 ps at SS,
from 273.6).

Own checks
----------

``make -o eco-src eco-own-checks`` ran on R16's final database after sign-off's record run (the
``-o`` keeps the patched copy that sign-off had read) and passed every check: the clock
simulation on the netlist, xprop and loop latency on the patched RTL, the SI proof (5,799 SI pins
cut, 74,440 points proven, its self-test failing as it must), the scan shift of all eight chains
(seven of 725 flops and one of 724, no mismatch; the mend added no flop), the Vt mix (1.6% SLVT,
1,144 cells), the clock report above, the power split (91.3996 mW, equal to sign-off's), the
read-back and repeat of the views, and the pin rows against release 1.2's (139 rows equal).

What failed or went unchecked
-----------------------------

- R16 is not one ``make signoff`` from an empty folder: R15's stages came from its own build
  folder, and the routed edit's key was written after the run, as above. The rebuild of the
  two mend stages from a fresh clone gave the same netlist, DEF and parasitics, but R15's flow
  was not run again.
- The clock report's closest pair sits 2.6 ps under the window's top at SS. A later routing
  change near gated leaves 11, 19 or 21 can move it by the 1.6 ps seen on leaf 12 here.
- The drc check ran its deck on 65 of the die's 325 windows in each of its three draws on R16
  (default seed, 2 and 3). Which windows the draws share was not read.
