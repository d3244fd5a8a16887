R13: the clean build of releases 1.2 and 1.3
============================================

R13 is release 1.3's build: a clean checkout of commit 220d103 built into an empty build folder
with one ``make signoff`` at eight threads (the Makefile's ``NUM_CORES``, no make variable given). That one
command built release 1.2's database from synthesis, its views, then the bypass ECO on that
database (``make eco-views``: the patched copy, its synthesis, the ECO stage, the final report,
the GDS and the views), and ran both sign-off configurations and every own check on both
databases. The routing trial that set how the ECO routes, and the first build of the ECO stage
on a copy of R12's build folder, are in run record R13a; R13 repeats the ECO stage from its
committed inputs alone.

Build and run times
-------------------

``make signoff`` started at 18:02:22 and ended at 22:22:39 (UTC), after 4 h 20 min, with status
0.

=========================================== =========================== ====================
Step                                        R13 (minutes)               R12 (minutes)
=========================================== =========================== ====================
release 1.2 flow, synthesis to GDS          142.6 (stages 141.1)        158.5 (stages 156.9)
  synthesis, floorplan, placement, trees    1.5, 1.1, 6.5, 4.6          1.4, 1.0, 6.6, 4.6
  routing with fill                         32.3                        34.8
  clock trim                                28.5                        33.6
  last repair and power swap                62.0                        69.7
  pin trim, final stage                     0.8, 3.9                    0.9, 4.4
release 1.2 views                           5.1                         \-
ECO stage, edit to GDS                      43.5                        \-
  edit and placement timing                 0.4                         \-
  routing of the 13 function cells          17.0                        \-
  extraction and the four hold sessions     2.5                         \-
  placement of the 136 hold buffers         0.4                         \-
  routing of the hold buffers               17.0                        \-
  extraction and the four timing sessions   2.2                         \-
  final report and GDS                      4.1                         \-
=========================================== =========================== ====================

Release 1.2's stage times are the sums of the ``Elapsed time`` lines of each stage's logs, read
the same way from R12's logs and R13's; the ECO's steps and every total are the wall clock
between the logs' last writes. Run record R12 gives 33.7 minutes for the clock trim and 1.5 for
the pin trim, read otherwise. R13's flow and ECO
ran with nothing else of this project on the machine, and their final databases and views came
out as R12's and R13a's (below), so the shorter run time does not come from the flow. The ECO
stage took about 30% of release 1.2's flow time.

Release 1.2, rebuilt
--------------------

Release 1.2's database came out as R12's: ``6_final.def`` is byte-identical to R12's, and so are
the LEF, the pin table, both Liberty models, both SDC views and the netlist, which are also
byte-identical to the committed ``views/``. Its SPEF differs from R12's only in its date line and its GDS
in 810 bytes of time stamps. The last repair's first sessions inserted R12's 109 and 523
buffers.

The sign-off run of ``make signoff`` on it (excerpt):

.. code-block:: text

   PASS  routing      5 of 5 items passed, 483 s
   PASS  drc          3 of 3 items passed, 590 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vashka_src: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed R12's 19 figures of ``runs/signoff.csv``: setup +13.7 ps at SS, hold
+0.4 ps at worst (shift, SS), 74,344 placed cells, 9,443.8 um2, 91.60 mW.

Every own check of ``make own-checks`` passed on it in the same command: the clock simulations
on the RTL and on the routed netlist, xprop (0 unknown control outputs from cycle 2 to 6000),
the weight loop latency, both mutant proofs, the SI proof (5,797 SI pins cut, 75,163 points
proven, and its self-test failing on the damaged netlist as it must), the scan shift of all
eight chains (725, 725, 725, 725, 725, 724, 724 and 724 flops, no mismatch, no unknown), the Vt
mix (SLVT 1.8%), the clock report in both modes at both corners with the macro lead, the power
split (91.6020 mW, equal to sign-off's total) and the read-back and repeat of the views. The
clock report gave R12's figures.

The ECO
-------

The ECO stage's reports are equal to R13a's: the edit found the same objects by name and
connection and added the same 13 cells at the same places, the hold sessions added the same 136
buffers (127 in the shift mode and 9 in the functional mode, both at FF) at the same places, and
the same nets were routed again (the router lists them in another order). Its ``6_final.def``
is byte-identical to R13a's, and so are the ECO's LEF, pin table, both Liberty models, both SDC
views and the netlist, which are also byte-identical to the committed ``views/eco/`` and
``views/vashka_src.lef``. The ECO's SPEF differs from R13a's only in its date line, and its GDS
in 834 bytes of time stamps. The layout picture drawn from R13's ECO database with the added
cells marked (``doc/images/layout_r13.png``) is byte-identical to the one drawn from R13a's.

.. code-block:: text

   [INFO FLW-0955] 13 cells added; capture register beside u_subtractor.result_valid$_SDFF_PN0_
   [INFO FLW-0957] 28 nets routed again
   [INFO DRT-0199]   Number of violations = 250.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:38:44, elapsed time = 00:14:04, memory = 22488.37 (MB), peak = 25205.26 (MB)
   [INFO FLW-0999] All 75245 loaded signal nets have wires after the ECO's detailed routing
   [INFO RSZ-0032] Inserted 127 hold buffers.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO FLW-0999] All 75381 loaded signal nets have wires after the ECO's detailed routing
   [INFO FLW-0963] func slow: setup 13.66 ps, hold 9.68 ps
   [INFO FLW-0963] func fast: setup 195.28 ps, hold 6.27 ps
   [INFO FLW-0963] shift slow: setup 4387.54 ps, hold 17.30 ps
   [INFO FLW-0963] shift fast: setup 4517.10 ps, hold 5.76 ps

The buffers' 271 nets routed in six passes (107, 40, 40, 3, 3 and 0 violations). At placement
the ``bypass`` crossing had +551.1 ps at SS, and the worst setup path of the placed database
+12.8 ps.

Cells added, with their places (lower left corner, from the stage's report):

=========================================== ===================== ======== ========
Cell added                                  Type                  x (um)   y (um)
=========================================== ===================== ======== ========
``u_ingress.bypass_reg$_SDFFE_PN0P_``       SDFHx1 (chain 2)      145.098  65.610
``eco_bypass_next_1``                       INVx1                 144.720  61.020
``eco_bypass_next_2``                       NAND2x1               145.422  64.800
``eco_bypass_next_3``                       OA211x2               144.990  63.990
``eco_range_mask``                          NOR2x1                145.206  61.830
``eco_range_mask_n``                        OR2x2                 145.314  61.560
``eco_bypass_true``                         INVx1                 147.636  64.800
``eco_read_back``                           AO31x2                146.448  62.910
``eco_bypass_request_n``                    OR2x2                 155.736  63.450
``u_subtractor.bypass_capture$_SDFF_PN0_``  SDFHx1 (chain 5)      196.560  61.830
``eco_capture_next_4``                      NOR2x1                191.484  66.690
``eco_capture_true``                        INVx1                 196.614  62.640
``eco_estimate_valid_n``                    OR2x2                 198.126  62.100
136 hold buffers                            BUFx2                 listed   listed
=========================================== ===================== ======== ========

Every added cell with its place, the 28 nets of the function cells and the 271 nets of the hold
buffers are in ``runs/r13_eco_changes.txt``, which ``eco/changes_list.sh`` generates from the
stage's reports. Sign-off's frozen check counts 341 rerouted nets: those 299 and 42 neighbours
that the router moved.

The ECO's sign-off run of ``make signoff`` (excerpt):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 52 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vashka_src_eco: 32 passed; not applicable: antenna, levels

Every own check of ``make eco-own-checks`` passed on the ECO database in the same command:
the clock simulation on the routed netlist, xprop on the patched RTL (0 unknown control
outputs), the weight loop latency on the patched RTL (the same landing cycles as release 1.2's),
the SI proof (5,799 SI pins cut, 75,312 points proven, and its self-test failing as it must),
the scan shift of all eight chains with the new lengths (chain 2 726 and chain 5 725 flops, whose
inversion the extra scan flop turns over, no mismatch, no unknown), the Vt mix (SLVT 1.8%), the
clock report in both modes at both corners with the macro lead, the power split (91.6132 mW,
equal to sign-off's total), the read-back and repeat of the ECO's views, and the pin check
(the ECO's 139 pin rows equal release 1.2's).

Record and release runs
-----------------------

In the same checkout and on the same databases, after ``make signoff``: ``signoff run
--record`` of release 1.2's configuration ended in SIGNOFF PASS (29 checks) and that of the
ECO's in SIGNOFF PASS (31 checks). Both wrote their rows of ``runs/signoff.csv``, which came out
byte-identical to the committed file, so the checkout stayed clean. ``signoff run --release`` of
both then ended in SIGNOFF PASS, with the record check passing 19 of 19 figures in each:

.. code-block:: text

   SIGNOFF PASS vashka_src: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS vashka_src_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS vashka_src: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS vashka_src_eco: 32 passed; not applicable: antenna, levels

The lock check passed in each of these runs, and in both sign-off runs of ``make signoff``.

Before and after
----------------

Sign-off's figures of R12 (release 1.2) against R13's ECO database (release 1.3). The release
run on R13's release 1.2 database gave every one of the 100 figures of R12's release run but
the RTL simulation's run time, so each R12 figure below is R13's too.

======================================= ================== ==================
Figure (sign-off)                       R12 (release 1.2)  R13 (release 1.3)
======================================= ================== ==================
placed cells                            74,344             74,493
cell area (um2)                         9,443.8            9,455.4
setup, functional, SS (ps)              +13.7              +13.7
setup, functional, TT (ps)              +144.9             +144.9
setup, functional, FF (ps)              +195.2             +195.3
setup, shift, SS (ps)                   +4,386.6           +4,387.5
hold, functional, FF (ps)               +4.7               +6.3
hold, functional, TT (ps)               +10.8              +10.4
hold, functional, SS (ps)               +9.9               +9.7
hold, shift, FF (ps)                    +0.5               +3.7
hold, shift, TT (ps)                    +1.7               +11.7
hold, shift, SS (ps)                    +0.4               +17.3
power, workload at TT (mW)              91.60              91.61
clock trees / logic / registers (mW)    5.90 / 11.51 /     5.90 / 11.52 /
                                        6.06               6.06
IR drop (%)                             1.23               1.23
wire length (um)                        342,166            342,318
cells added / removed / moved           \-                 149 / 0 / 0
nets rerouted                           \-                 341
scan chains 2 and 5 (flops)             725 / 724          726 / 725
======================================= ================== ==================

The clock reports of ``make own-checks`` and ``make eco-own-checks`` in R13, in both modes at
both corners, with the macro lead (the clock trim was not run again on the ECO database). R13's
release 1.2 report equals R12's.

======================================= ================== ==================
Clock report figure                     R12 and R13,       R13, release 1.3
                                        release 1.2
======================================= ================== ==================
insertion clk_f, clk_h, clk_q (SS, ps)  322.6, 362.4,      323.5, 362.5,
                                        358.0              357.7
skew clk_f, clk_h, clk_q (SS, ps)       44.9, 15.2, 66.9   45.0, 14.9, 66.8
clk_h after clk_f (SS, ps)              39.1 to 58.0       38.3 to 57.3
clk_q after clk_f (SS, ps)              16.3 to 61.8       14.7 to 60.2
clk_f to clk_q crossing pairs           1,373              1,377
clk_h, clk_q after clk_f (FF, from ps)  7.7, 7.7           7.2, 6.8
macro lead, 36 pins (ps)                38.5 to 49.5       38.4 to 49.5
scan_clk over all trees (SS, FF, ps)    66.9, 52.8         66.8, 52.6
======================================= ================== ==================

The capture register on ``clknet_leaf_100_clk_f_root_regs`` and the bypass register on
``clknet_leaf_146`` kept every window, so no sink had to move to another leaf.

What failed or went unchecked
-----------------------------

- Nothing failed in R13's ``make signoff`` or in the record and release runs after it.
- The flow's ``make lvs`` was not run, since it fails as installed; sign-off's lvs check passed
  on both databases, and it notes that the kit has no LVS deck: it traced the GDS's metal and
  vias to the cells' pins and extracted no device.
- Sign-off's drc check passed on both databases, but its deck ran on 65 of the die's 325
  windows (its note), those of its default draw. Two more draws on the ECO's database (``signoff run --only drc
  --seed 2`` and ``--seed 3``, each with its own ``--out``) and one on release 1.2's (``--seed
  2``) passed too; which windows the draws share was not read, so the die is still not judged
  whole.
- Sign-off's equivalence check passed, but it notes that it is not a full proof: on release
  1.2's database 2 of 20,322 compare points (``u_tap_window.sq[31]``, ``u_ingress.step_reg[4]``),
  and on the ECO's 1 of 20,328 (``u_ingress.step_reg[4]``), rest on 20,000 random cycles.
- Antenna rules: not applicable, since the kit has none. Timing, power and IR drop through the
  register files and SRAMs rest on their typical-only views and stated figures (sign-off's
  notes), as in every earlier release.
- ``frozen`` does not apply to release 1.2's configuration, and the clock tree is not among the
  ECO's frozen items, because two sinks are added; the clock report stands in (above).
- The downsizing of data-path cells of release 1.2's plan is still not done, in either release
  (``signoff/pending``).
