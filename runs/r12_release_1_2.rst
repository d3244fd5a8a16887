R12: the clean build of release 1.2
===================================

R12 is release 1.2's build: the flow of run record R11 with two changes to the last hold repair's
routing, built from a clean checkout of commit 095417b into an empty build folder with one
``make signoff`` at eight threads. No RTL, constraint or other stage changed.

What changed since R11
----------------------

- Every net of the last repair's buffers is now routed. R11c's 38 open nets were nets that the
  incremental global routing never routed, because it routes a changed net again only where one
  of its pins has left its routing cell, and the nets made by the repair sessions had no route
  to begin with (run record R11, where the cause and its reproduction are given). Each buffer
  now enters the routing session 20 um off and is set back once the session has begun.
- ``flow/route_check.tcl`` stops the stage when a loaded signal net has no guides after global
  routing or no wires after detailed routing. It was seen to fail on R11's databases (38 and 35
  nets) and to pass on R10c's.
- The second round takes fresh pin access, like the first, since without it R11's router
  stopped on an SE pin (DRT-1231) and ended with 61 violations.

Build
-----

The flow ran in 158 minutes (synthesis 1.4, floorplan 1.1, placement 6.6, trees 4.6, routing
34.8, clock trim 33.7, last repair and power swap 69.7, pin trim 1.5 and final stage 4.4
minutes); the views, sign-off and the own checks followed in the same command. The databases
after the tree and after routing are byte-identical to R11's (``4_cts.odb`` and ``5_route.odb``
by checksum), and the clock trim's stage key is R11's; its database differs from R11's copy in
its bytes, but its report and the last repair's first sessions gave R11's figures.

The last repair's first round added 702 buffers (593 in the shift mode and 109 in the
functional mode, both at FF; none at SS), as in R11. Its routing, with fresh pin access, went
from 12,587 violations in the first pass to none in five passes (31 minutes), and all 75,180
loaded signal nets had guides after global routing and wires after detailed routing. The second
round added 52 (47 shift, 5 functional, both at FF) and routed in the same way to no violation,
with all 75,232 nets routed. The power swap moved 8,937 SLVT data-path cells to LVT and kept
1,264 clock-path cells; setup at SS in its extraction went from +15.8 to +13.7 ps, and the next
pass (49 cells at 50 ps) would have left -19.5 ps and was taken back. The pin trim changed 8
pins.

Sign-off and own checks
-----------------------

The sign-off run of ``make signoff`` (excerpt: two of the record check's five failing figures):

.. code-block:: text

   SIGNOFF FAIL vashka_src (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults
   FAIL  rebuilt      1 of 6 items passed
   FAIL  record       14 of 19 items passed
         fail cell_area_um2: 9443.8, recorded as 9982.4 (within 200)
         fail timed_endpoints: 20621, recorded as 26418 (within 528)

Both failures compare with the committed views and record, which were release 1.1's when the
build began. Every check on the layout passed: timing in both modes at all three corners,
routing (no open net), LVS, parasitics, DRC, IR drop, power and the rest.

Every own check of ``make own-checks`` passed in the same command: the clock simulations on the
RTL and the routed netlist, xprop, loop latency, the mutant proofs, the SI proof (5,797 SI pins
cut, 75,163 points proven, and its self-test failing as it must), the scan shift of all eight
chains, the Vt mix (SLVT 1.8%), the clock report in both modes at both corners, the power split
and the read-back and repeat of the views.

With R12's views committed (commit d47f150), ``signoff run --record`` on the same database, in a
clean checkout of that commit, ended in SIGNOFF PASS with 29 checks passed; rebuilt passed 6
of 6 views, and it wrote ``runs/signoff.csv`` with R12's figures.

.. code-block:: text

   SIGNOFF PASS vashka_src: 29 passed; not applicable: frozen, antenna, levels, faults, record

With that record committed (commit 0896fa3), ``signoff run --release`` in the same checkout and
on the same database ended in SIGNOFF PASS, with the record check passing 19 of 19 figures:

.. code-block:: text

   SIGNOFF PASS vashka_src: 30 passed; not applicable: frozen, antenna, levels, faults

Continuous integration (``.ci/run`` in a fresh clone, empty home, four threads) passed 9 of 9 on
commit 095417b, R12's flow, and again on 0896fa3.

Before and after
----------------

Hold buffers by the classes of the release plan (``make path-report``; R10c with release 1.1's
own constraints, R12 with the committed ones, in which scan hops count in the shift mode):

============================================== ========= ============ ============ =========
Class                                          R10c      R12 before   R12 last     R12
                                                         routing      repair       total
============================================== ========= ============ ============ =========
scan hop Q to SI, functional                   5,733     0            0            0
short path within one clock                    926       94           31           125
crossing between trees, functional             812       44           182          226
shift mode, across trees and within one tree   455       112          470          582
SRAM inputs                                    284       10           17           27
input ports                                    375       191          54           245
total                                          8,585     451          754          1,205
============================================== ========= ============ ============ =========

Every class is under release 1.1's but the shift class, which grew from 455 to 582 because the
scan hops that need a buffer are counted there now (470 of them, each a hop into a scan flop
whose tree runs late against its neighbour's); 5,733 functional scan hop buffers went away. The
total is under the plan's aim of about 3,000.

Cells, area and timing (sign-off's figures):

=================================== ============ ============
Figure                              R10c         R12
=================================== ============ ============
final cells                         81,731       74,344
cell area                           9,982 um2    9,444 um2
wire length                         349,244 um   342,166 um
setup slack, SS, functional         +15.7 ps     +13.7 ps
hold slack, functional, FF          +8.0 ps      +4.7 ps
hold slack, functional, SS          +24.4 ps     +9.9 ps
hold slack, shift, FF               +8.0 ps      +0.5 ps
hold slack, shift, SS               +24.4 ps     +0.4 ps
SLVT share (vt-mix)                 5.7%         1.8%
IR drop                             1.23%        1.23%
=================================== ============ ============

Power on the workload at TT, sign-off's corner (``make power-report`` on the sign-off run of
``make signoff``, mW):

======================== ========== ========== ========== ========== ==========
Class                    Internal   Switching  Leakage    R12        R10c
======================== ========== ========== ========== ========== ==========
clock trees              3.871      2.057      0.033      5.961      5.977
registers                5.288      0.750      0.015      6.054      5.997
combinational logic      5.289      6.108      0.059      11.456     12.267
macros, Liberty          32.290     0.064      2.578      34.932     34.931
macros, stated figures                                    33.200     33.200
total                    46.737     8.980      2.685      91.602     92.372
======================== ========== ========== ========== ========== ==========

The logic lost 0.81 mW (6.6%): switching and internal power of the 7,380 hold buffers fewer,
and a third of its leakage with the power swap. The macros hold three quarters of the block's
power and do not change, so the total fell by 0.8%.

Clock report on the final database (``make clock-report``, both modes at both corners, all
PASS):

=================================== ==================== ====================
Figure                              R10c                 R12
=================================== ==================== ====================
insertion clk_f, clk_h, clk_q (SS)  323, 364, 360 ps     322.6, 362.4, 358.0 ps
clk_q skew with the macros (SS)     68.0 ps              66.9 ps
clk_h after clk_f                   7.8 (FF) to 59.4 ps  7.7 (FF) to 58.0 ps (SS)
clk_q after clk_f                   8.2 (FF) to 61.9 ps  7.7 (FF) to 61.8 ps (SS)
macro lead, 36 pins                 37.9 to 49.6 ps      38.5 to 49.5 ps
scan_clk over all trees             68.0 (SS), 54.4 (FF) 66.9 (SS), 52.8 (FF)
=================================== ==================== ====================

The trim measured its own result after its routing: ``clk_h`` and ``clk_q`` from 7.2 and 7.6 ps
at FF to 58.8 and 61.9 ps at SS, and ``clk_q`` skew 71.7 ps. Both rounds of the last repair
reroute the whole design, and after them, the power swap and the pin trim, the floors moved by
+0.5 and +0.1 ps and the ceilings by -0.8 and -0.1 ps, inside the trim's 8 ps margins, so no
second trim was needed (item 5 of the release plan, shown on this build).

Margins and movements
---------------------

The margins are those of run record R11: 5 ps at global route, from R10's routed-less-global
movement (R11 measured 6.7 ps, and R12's stages up to routing are R11's), and 5 ps in the last
repair. R12 adds the movement of each round of the last repair, per endpoint at FF
(``scripts/hold_movement``, endpoints under 30 ps before; the round's own buffers lift the
repaired paths, which is the positive tail):

======================================= ======= ======= ======= ======= ======= =======
Movement (after less before, ps)        Count   Min     1%      Median  99%     Max
======================================= ======= ======= ======= ======= ======= =======
round 1, functional                     3,079   -10.2   -3.0    0.0     +20.6   +31.5
round 1, shift                          8,755   -9.9    -1.9    0.0     +19.9   +31.5
round 2, functional                     3,092   -3.5    -1.7    0.0     +2.6    +10.4
round 2, shift                          8,772   -6.1    -1.3    0.0     +1.8    +13.5
======================================= ======= ======= ======= ======= ======= =======

In the flow's extraction the worst hold slack at FF was -20.3 (functional) and -26.2 ps (shift)
before the last repair, +4.1 and +3.2 ps after the first round and +4.7 and +3.5 ps after the
second. The second round's full reroute moved paths by -1.3 to -1.7 ps in one case in a
hundred and by -6.1 ps at worst, about half of what the first round's did.

Sign-off reads the shift mode's worst hold path, ``scan_in[2]`` to the SI pin of
``u_ingress.rsp_payload[61]``, at +0.5 ps (FF) and +0.4 ps (SS). The flow read it at +5.4 ps
before the last repair, so neither round repaired it, and at +3.8 ps after the second round's
reroute. Sign-off reads about 3 ps less on this input-port path than the flow's extraction, and
the second reroute took 1.8 ps; the 5 ps margin covered both with 0.4 ps to spare. That is
listed as a weakness in the verification notes.

Power downsizing
----------------

The release plan also asks to downsize data-path cells. That is not in the flow. A trial on
R11's clock-trim database with the resizer's power recovery (``repair_timing -recover_power 100
-setup_margin 10``, clock-path cells and registers set dont_touch, SS) changed no cell in 1,100
iterations and then crashed (signal 11 in the global router's callback on its first downsize,
on a routed database). A footprint change would also need the routing again; the first round's
full reroute is the place where a scripted downsizing could go. The item stays open
(``signoff/pending``, own row).

A census of R12's final database shows how little there is to downsize. Of 66,227
combinational cells with a drive size in their name (hold buffers left out), 17,043 are above
the smallest size that the flow allows in their family and threshold voltage, but 14,672 of
those are XOR2x2 and XNOR2x2, whose x1 versions in this kit are larger (0.175 against 0.160
um2) and load their inputs more (1.60 against 0.94 fF on XOR2's A). Leaving those out, the
cells that drive a clock net or a clock pin, and 264 dummy loads of the tree builder, 1,270
data-path cells remain (1.7% of the final cells), and most are buffers that the placement
repair put in for slew and long wires (829 ``place``, 87 ``load_slew``, 82 ``wire``), which a
smaller size would put back over the slew limits. The census is a count of names and sizes,
not a timing or power analysis.

The layout
----------

.. image:: ../doc/images/layout_r12.png
   :width: 600

The picture is R12's final database (``scripts/layout_picture.tcl``), nets and filler hidden.
