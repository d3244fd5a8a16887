R13a: the bypass ECO on release 1.2's database
==============================================

R13a is the first build of release 1.3: the ECO stage of ``eco/eco.mk`` (``make eco-layout``)
on release 1.2's final database, followed by the flow's final report, the GDS and the views. It
ran at eight threads in a checkout whose build folder was a copy of R12's, so every release 1.2
stage was reused by its key and only the ECO's steps ran. The routing trial that set how the ECO
routes came first, on a copy of the same database. The clean rebuild of both releases from an
empty folder with one ``make signoff`` (run R13) has not been run yet.

Routing trial
-------------

Every earlier incremental route of new cells on this database had stopped on a scan flop's SE
pin (DRT-1231), and only R12's fresh pin access of all 75,232 nets had routed clean. The trial
placed the 13 function cells of the ECO with a free site on each side, moved them 20 um off into
the incremental global route and back, destroyed the wires of their 28 nets (the nets that lost
a load to them included) and ran the detailed router with no new pin access, ready to rip up
the nets of any DRT-1231 pin. No pin lacked an access point, and the router finished in four
passes:

.. code-block:: text

   [INFO FLW-0999] All 75245 loaded signal nets have wires or guides after the ECO's global routing
   [INFO DRT-0199]   Number of violations = 250.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:48:29, elapsed time = 00:15:23, memory = 22162.73 (MB), peak = 24918.60 (MB)
   [INFO FLW-0999] All 75245 loaded signal nets have wires after the ECO's detailed routing

The first pass's 250 markers were mostly on M1 to M3 (70 metal spacing, 70 shorts, 70
rechecks, 31 end-of-line keep-outs and 9 others). Each pass still walks the
whole die, so the routing took 15 minutes for 28 nets and the session 18. Sign-off's frozen
check on the trial's database counts 13 cells added, none removed, resized or moved, and 59
nets rerouted: the 28 and 31 neighbours that the router moved. The ECO therefore routes the
same way (``ECO_PIN_ACCESS`` = 0), and the goal on rerouted nets comes from the trial: 2.1
rerouted nets for each net of a new cell, and two nets for each hold buffer, give 59 + 2.1 x 2 x
137 = 634 for the 150 cells that the plan allows.

Extracted again and timed one mode and corner per session, the trial's database moved hold
slack by -1.04 to +0.71 ps on the endpoints within 12 ps of failing (shift mode at FF), -0.36 to
+0.90 ps in the functional mode at FF and -0.17 ps at SS, against -6.1 ps for R12's second full
reroute.

The ECO stage
-------------

The netlist edit found its objects by name and connection:

.. code-block:: text

   [INFO FLW-0951] CONTROL select: _060908_
   [INFO FLW-0952] freeze request gate _129093_, reset term net5954
   [INFO FLW-0953] RANGE compare input _129788_/D masked
   [INFO FLW-0953] RANGE compare input _129777_/A masked
   [INFO FLW-0953] RANGE compare input _129781_/B masked
   [INFO FLW-0954] estimate valid load place6895/A gated
   [INFO FLW-0955] 13 cells added; capture register beside u_subtractor.result_valid$_SDFF_PN0_

The CONTROL select is the AND input that passes the freeze request into the read-back of bit 0,
and it also feeds the freeze request's load enable. Write data bit 1 is masked with it wherever
the compare logic reads it, which is every load of that bit whose fan-out reaches
``u_ingress.freeze_reg``; the data loads (the request word, NCO_FREQ, DELAY and STEP) keep the
bit. The bypass register copies only the hold path of the freeze request and the data input of
its load multiplexer, and shares the load enable. Sign-off's equivalence check proves the edited
netlist against a synthesis of the patched RTL.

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
136 hold buffers                            BUFx2, listed below   \-       \-
=========================================== ===================== ======== ========

Every added cell with its place, and the 299 nets that the stage routed again (28 for the
function cells, 271 for the hold buffers), are in ``runs/r13a_eco_changes.txt``, copied from the
stage's reports. Sign-off's frozen check counts 341 rerouted nets, those and 42 neighbours that
the router moved.

The bypass register sits next to ``u_ingress.freeze_reg`` on its leaf ``clknet_leaf_146`` and
after it in chain 2. The capture register sits next to ``u_subtractor.result_valid`` on its
leaf ``clknet_leaf_100_clk_f_root_regs`` and after it in chain 5. The ECO's chain report gives
726 flops for chain 2 and 725 for chain 5, within the 10% balance.

At placement the crossing had +551.1 ps at SS, from ``u_clock_reset.u_rst_q_sync.sync_stage[2]``
through the reset gate and the capture's reset gate (the bypass register's own path is shorter).
The function cells then routed as in the trial, with the same router lines. The hold sessions on
that routing added 127 buffers in the shift mode at FF, 9 in the functional mode at FF and none
at SS, repairing every endpoint under 6.1 ps and port paths under 9.1 ps. Their 271 nets routed
incrementally in six passes (107, 40, 40, 3, 3 and 0 violations, 18 minutes), every loaded net
with guides and then wires. The stage's timing sessions on the final routing read setup +13.66
ps at SS and hold +7.30 ps (functional, FF), +29.95 ps (functional, SS), +5.76 ps (shift, FF)
and +17.30 ps (shift, SS).

The stage took 46.1 minutes with the final report and the GDS: edit 0.1, routing 18.1, hold
sessions 2.2, buffer routing 18.4, extraction and timing about 3, final stage about 4. Release
1.2's own build took 158 minutes of flow in R12.

Sign-off
--------

``signoff run signoff/vashka_src_eco.toml`` on R13a (excerpt):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  slack        42 of 42 items passed, 122 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 58 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vashka_src_eco: run once with --record, and commit it
   SIGNOFF FAIL vashka_src_eco (not signed off): 30 passed; failed: record; not applicable: lock, antenna, levels

The run was made in a checkout without the lock folder beside it, so lock was not applicable
there, and the record had no row for the new configuration yet. Every check on the design and
the layout passed. From a checkout of commit d0ff322 with the lock beside it, ``signoff run
--record`` then ended in SIGNOFF PASS (31 checks) and wrote the configuration's rows of
``runs/signoff.csv``, and on commit 465a234, which holds them, ``signoff run --release`` ended
in SIGNOFF PASS (32 checks, record 19 of 19). Release 1.2's configuration, run with
``--release`` on commit f6473db against R12's database in the same build folder, still ended in
SIGNOFF PASS (30 checks).

======================================= ================== ==================
Figure (sign-off)                       R12 (release 1.2)  R13a (release 1.3)
======================================= ================== ==================
placed cells                            74,344             74,493
cell area (um2)                         9,443.8            9,455.4
setup, functional, SS (ps)              +13.7              +13.7
setup, shift, SS (ps)                   +4,386.6           +4,387.5
hold, functional, FF (ps)               +4.7               +6.3
hold, functional, SS (ps)               +9.9               +9.7
hold, shift, FF (ps)                    +0.5               +3.7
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

The clock report of ``make eco-own-checks``, in both modes at both corners, with the macro
lead, on the ECO database (the clock trim was not run again):

======================================= ================== ==================
Clock report figure                     R12                R13a
======================================= ================== ==================
insertion clk_f, clk_h, clk_q (SS, ps)  322.6, 362.4,      323.5, 362.5,
                                        358.0              357.7
skew clk_f, clk_h, clk_q (SS, ps)       44.9, 15.2, 66.9   45.0, 14.9, 66.8
clk_h after clk_f (SS, ps)              39.1 to 58.0       38.3 to 57.3
clk_q after clk_f (SS, ps)              16.3 to 61.8       14.7 to 60.2
clk_h, clk_q after clk_f (FF, from ps)  7.7, 7.7           7.2, 6.8
macro lead, 36 pins (ps)                38.5 to 49.5       38.4 to 49.5
scan_clk over all trees (SS, FF, ps)    66.9, 52.8         66.8, 52.6
======================================= ================== ==================

The capture register on ``clknet_leaf_100_clk_f_root_regs`` and the bypass register on
``clknet_leaf_146`` kept every window, so no sink had to move to another leaf.

Repeat (R13b)
-------------

The stage was run again by ``make eco-views`` from a clean checkout of commit f6473db, whose
timing summaries convert the units, in a second copy of R12's build folder at eight threads. Its
router lines, buffer counts and timing came out as R13a's (setup +13.66 ps at SS; hold +6.27,
+9.68, +5.76 and +17.30 ps in the functional and shift modes at FF and SS, now printed right),
and its views are byte-identical to R13a's: LEF, pin table, both Liberty models, both SDC views
and the netlist, as is the final DEF. The SPEF differs only in its date line and the GDS only in
its structures' time stamps (834 bytes).

What failed or went unchecked
-----------------------------

- The first attempt at the ECO stage started the whole flow from synthesis in the ECO's work
  area: the two flow commands were passed through ``bash -c`` inside double quotes, and the
  quotes of ``DONT_USE_CELLS`` cut the string, so make ran with no target. It was stopped at the
  floorplan, and ``make eco-layout`` now calls a make target of its own for the two steps.
- The stage's own timing summaries print setup and hold as 0.00 in their first lines, because
  OpenSTA gives slack in seconds there; the path reports below those lines are in ps and give the
  figures above. The scripts now convert (R13b).
- ``make eco-own-checks`` ran in a checkout without git metadata, where the clock simulation on
  the netlist stopped at its ``git status`` line (status 128). Run again from a git checkout on
  the same netlist it passed, as did every other own check in the first run.
- The sign-off run above was made in a checkout without the lock folder beside it, so its lock
  check was not applicable; the record run, in a checkout with it, passed lock with SIGNOFF PASS
  (31 checks).
- Release 1.2's own checks were not run again: R13a reuses R12's database, on which they passed
  in R12.
- R13, the clean rebuild of both releases from an empty build folder by one ``make signoff``, has
  not been run.

