R11: hold and power recovery, release 1.2
=========================================

R11 carries no RTL change and keeps every target of release 1.1. It moves the hold repair to
the causes that R10's breakdown showed and recovers power on data paths:

- the functional SDC drops the checks on the scan flops' SI pins, which the kit times whatever
  SE holds, and ``make si-proof`` proves that with ``scan_en`` at 0 no SI pin reaches a
  register, a macro input or an output (verification notes, SI pins in the functional mode);
- no hold repair after the tree, and none in the clock trim;
- at global route, one session for each mode at the fast corner, repairing only paths that fail
  by more than routing lifts them, up to that figure, with SI endpoints left out in both modes;
- the last hold repair after the clock trim, in four sessions (shift and functional, each at FF
  and SS), in two rounds: the first routes its buffers with fresh pin access, which reroutes the
  whole design, and the second measures again and routes the few buffers it adds locally;
- a power swap after the last repair: SLVT data-path cells go to LVT where setup at SS keeps
  10 ps, and clock-path cells and registers keep their cells;
- ``make power-report`` and the six classes of the release plan in ``make path-report``.

Baseline: release 1.1 (R10c)
----------------------------

Power on the workload at TT, the corner at which sign-off measures it (``make power-report`` on
sign-off's record run of R10c, mW):

======================== ========== ========== ========== ==========
Class                    Internal   Switching  Leakage    Total
======================== ========== ========== ========== ==========
clock trees              3.880      2.064      0.033      5.977
registers                5.291      0.690      0.015      5.997
combinational logic      5.840      6.337      0.090      12.267
macros, Liberty          32.290     0.064      2.578      34.931
macros, stated figures                                    33.200
total                    47.300     9.156      2.716      92.372
======================== ========== ========== ========== ==========

The macros' Liberty part is their clock-pin energy (32.3 mW) and leakage. Their stated figures
(3.5 mW per weight bank, 1.2 mW per register file) come on top. The clock trees hold the tree
and branch buffers (5.22 mW), the dividers and test multiplexers (0.06 mW) and the clock gate,
delay cells and trim cells (0.69 mW).

R10c has 70,922 synthesized, 71,516 placed and 81,731 final cells, 9,982 um2 of cell area and
8,585 hold buffers. By the classes of the release plan (``make path-report`` with release 1.1's
own constraints, ``PATH_REPORT_SDC_DIR`` set to that commit's):

============================================== ======= ======= ======= ======= =======
Class                                          tree    global  clock   last    total
                                                       route   trim    repair
============================================== ======= ======= ======= ======= =======
scan hop Q to SI, functional                   5,624   59      50      0       5,733
short path within one clock                    891     15      20      0       926
crossing between trees, functional             802     2       8       0       812
shift mode, across trees and within one tree   433     22      0       0       455
SRAM inputs                                    284     0       0       0       284
input ports                                    373     0       2       0       375
total                                          8,407   98      80      0       8,585
============================================== ======= ======= ======= ======= =======

These agree with R10b's record within three buffers a class, with the shift-mode SRAM buffers
across trees (63 in R10b) now counted under SRAM inputs. With the new
constraints on the same database, 3,627 of the tree step's buffers would have no functional path
left, which is why the baseline is read with release 1.1's own.

Margins and the movements behind them
-------------------------------------

Each margin comes from a measured movement of slack, per endpoint, with ``scripts/hold_movement``
(one session per mode at FF, every register and macro data pin). Before routing, the figure is
how far routing lifts a path's hold slack from the global-route estimate to the extracted routed
database, on the same netlist (``5_1_grt.odb`` against ``5_route.odb``):

=========================== ========= ======= ======= ======= ======= =======
Endpoints under 30 ps       Count     Min     1%      Median  99%     Max
(routed less global route)
=========================== ========= ======= ======= ======= ======= =======
R10, functional             1,807     -13.3   -5.4    -1.1    +4.0    +10.6
R10, shift                  5,994     -19.4   -5.3    -1.0    +5.1    +14.7
R10, shift, SI only         4,008     -19.4   -5.0    -0.9    +2.5    +12.6
R11, functional             3,005     -19.6   -9.8    -1.2    +6.7    +15.4
R11, shift                  8,659     -20.1   -7.7    -0.8    +6.7    +15.4
R11, shift, SI only         5,499     -20.1   -4.6    -0.7    +2.5    +13.4
=========================== ========= ======= ======= ======= ======= =======

Routing mostly costs hold slack (the medians), and it lifts a path by more than 4 to 7 ps in one
case in a hundred. A path that fails by more than that at global route will fail routed, so the
repair there takes only those, up to -5 ps (the figure of R10, which was all we had when the
flow was set). R11 measured 6.7 ps on its own databases, so paths between -5 and -7 ps were left
to the last repair, where they cost at most one more buffer each. The SI hops move least, but
they hold by +9 to +13 ps bare and are not repaired before routing at all.

The last repair repairs to +5 ps in each of its sessions, the figure of release 1.1's last
repair, and its cap is 2% of the instances a session (about 1,500), about twice the largest
session's count of the first clean build (593). Its first round routes with fresh pin access,
which reroutes the whole design as the clock trim does. Against what its sessions saw, that
round moved hold slack at FF by -3.0 ps (1%) and -10.4 ps at worst on the functional endpoints
under 30 ps, and by -2.1 and -10.1 ps in the shift mode, while its buffers lifted the repaired
paths by up to 33 ps. The worst slack after it was +2.9 ps (functional) and +3.1 ps (shift), so
the second round found 13 and 38 endpoints under the margin again.

The power swap keeps 10 ps of setup at SS in its own extraction. On R10c that extraction read
+15.68 ps where sign-off read +15.7 ps, and on R11a +17.0 ps where sign-off also read +17.0 ps.
The pin trim after the swap moves a macro clock pin by about 10 ps, which the margin is to
cover on paths into and out of the macros.

Builds
------

Three clean builds were started, each from a fresh clone into an empty build folder with one
``make signoff`` at eight threads:

- R11a (commit 8ec447d) ran the whole flow. Its last hold repair routed 702 buffers without
  fresh pin access. The router stopped on an SE pin beside a new buffer (DRT-1231), the flow
  destroyed that net's wires and started it again, and the second start, from the first one's
  unfinished wiring, ended with 118 shorts on M2 after 64 iterations. The flow did not stop
  there, and the views then stopped on ``scan_in``, which has no functional arc since the SI
  false path. A sign-off timing run on its database (``--only timing``) read setup +17.0 ps at
  SS and hold +3.9 ps (functional, FF), and -2.1 ps on three shift-mode paths from ``scan_in``
  whose nets were among the 35 left partly unrouted.
- R11b (commit 925aba8), with the last repair in two rounds and a stop on routing violations,
  was stopped during placement, twelve minutes in, when R11a showed the views' fault. Its
  checkout would have needed a change while running.
- R11 (commit 6fb1b71) was to be the build of release 1.2. Its databases up to the clock trim are
  byte-identical to R11a's (4_cts, 5_1_grt and 5_route compared by checksum).

R11 ran synthesis to the clock trim in 82 minutes (synthesis 1.3, floorplan 1.2, placement 6.6,
trees 4.4, routing 34.2 and the trim 34.0 minutes). The repair at global route inserted 238
buffers in the functional session and 213 in the shift session (451 in the database), and the
trim inserted none. The last repair's first round added 702 buffers (593 in the shift mode at
FF, 109 in the functional mode at FF, none at SS) and routed them with fresh pin access, with no
router violation after the full reroute (but 38 of their nets unrouted, see R11c below). Its second round added 52 (39 shift, 13 functional, both at FF), and
their routing stopped on the same SE pin as R11a's (``u_ingress.delay[9]``, DRT-1231), ripped up
that net and started again from the unfinished wiring. After 64 iterations 61 violations were
left (57 metal spacing, 4 shorts), and the stage stopped on them, as it now must. R11's ``make
signoff`` ended there, in the hold stage, after 156 minutes, so R11 has no final database.

The DRT-1231 pin is the same in both builds, and both restarts from unfinished wiring left
violations that the router could not clear. The first round, with fresh pin access, ended
without a router violation, so the second round now takes fresh pin access too (run record
R12).

To see the rest of the flow on this design, R11's first-round database was finished by hand in
a side folder as R11c: the power swap, the pin trim and the final stage of the committed flow,
then the views and a sign-off run. R11c skips the second round, so it is not a build of the
committed flow and not a release candidate. It was not a clean one:

.. code-block:: text

   SIGNOFF FAIL vashka_src (not signed off): 25 passed; failed: routing, lvs, parasitics, rebuilt, record
   fail opens: 38 of 75180 signal nets open: net8250 (hold8251/Y on M1 at 194.005 71.316 um does
        not reach _067480_/A), net8242 (hold8243/Y ...) and 33 more

Thirty-eight output nets of the last repair's buffers have no routing to their loads, although the
router ended its first round with no violation. R11a's sign-off timing run named the same nets
(``net8257``, ``net8279``, ``net8326``) as lacking parasitics, so the fault is in both routings of
the last repair and not in the pin access pass. Release 1.1's last repair added no buffer, so it
never showed this. The rebuilt and record checks fail because the committed views and record
are release 1.1's.

The cause was found on R11's databases after the build. All 38 nets were made by the functional
session at FF (109 nets, the third session), and in the routed database they have neither wires
nor guides, so the detailed router never saw them. The incremental global routing routes a
changed net again only where one of its pins has left its routing cell since the session began.
A net made in an earlier session has no route, and where legalisation kept its buffer inside
its routing cell the net stayed without one. The shift session's nets had guides when routing
began and were all routed. Rerunning the round's global routing on its input database
(``5_5_hold_1_func_slow.odb``, four threads) left 35 loaded nets with neither guides nor wires;
with every buffer moved 20 um off before the incremental session begins and set back after it,
none. The flow now does that, and stops on any loaded signal net without guides after global
routing or without wires after detailed routing (``flow/route_check.tcl``). That check named 38
nets on R11's first-round routed database, 35 on the rerun without the move, and passed on
R10c's final database (82,619 nets) and on the rerun with the move (75,180 nets).

The rest of R11c, with those nets unrouted and so only indicative: setup +14.6 ps at SS, hold
+0.9 ps (FF), cell area 9,440 um2 (9,982 in R10c), wire 342,130 um (349,244) and power
91.60 mW (92.37). Power by class at TT (``make power-report``, mW):

======================== ========== ========== ========== ========== ==========
Class                    Internal   Switching  Leakage    R11c       R10c
======================== ========== ========== ========== ========== ==========
clock trees              3.871      2.058      0.033      5.962      5.977
registers                5.288      0.750      0.015      6.054      5.997
combinational logic      5.286      6.109      0.059      11.454     12.267
macros, Liberty          32.290     0.064      2.578      34.932     34.931
macros, stated figures                                    33.200     33.200
total                    46.735     8.982      2.685      91.602     92.372
======================== ========== ========== ========== ========== ==========

The logic lost 0.81 mW, mostly switching and internal power of the removed hold buffers, and
its leakage fell by a third with the power swap (8,944 cells to LVT, setup +18.4 ps before and
+14.6 ps after in the flow's extraction). The macros hold three quarters of the block's power
and do not change.

Hold buffers of R11c by the classes of the release plan (``make path-report`` with the new
constraints, so scan hops count in the shift mode):

============================================== ========= ============ ============ =========
Class                                          R10c      R11c before  R11c last    R11c
                                                         routing      repair       total
============================================== ========= ============ ============ =========
scan hop Q to SI, functional                   5,733     0            0            0
short path within one clock                    926       95           20           115
crossing between trees, functional             812       44           177          221
shift mode, across trees and within one tree   455       112          440          552
SRAM inputs                                    284       9            16           25
input ports                                    375       191          49           240
total                                          8,585     451          702          1,153
============================================== ========= ============ ============ =========

Every class is under release 1.1's, and the total is well under the plan's aim of about 3,000.
The shift class grew from 455 to 552, because the scan hops that need a buffer are counted there
now. The clock report passes in both modes at both corners on R11c: insertion 322.8, 362.7 and
358.0 ps (SS), ``clk_q`` skew 65.4 ps with the macros, windows ``clk_h`` 7.3 to 58.3 ps and
``clk_q`` 7.8 to 62.0 ps (FF floor, SS ceiling), macro lead 38.6 to 49.1 ps on all 36 pins and
the ``scan_clk`` span 65.4 ps (SS) and 52.9 ps (FF). Against the trim's own measurement after
its routing (7.2 and 7.6 ps floors, 58.8 and 61.9 ps ceilings), the last repair's full reroute
moved the windows by +0.1 to +0.2 ps at the floor and -0.5 to +0.1 ps at the ceiling, inside the
trim's 8 ps margins.

.. image:: ../doc/images/layout_r11c.png
   :width: 600

The picture is R11c's final database (``scripts/layout_picture.tcl``), nets and filler hidden.

Results
-------

Hold buffers by the step that inserted them (R10c from ``make path-report``, R11 from the
databases and logs of each step):

=========================================== ========= ============================
Step                                        R10c      R11
=========================================== ========= ============================
after the tree, functional and shift        8,407     none
global route                                98        451 (func 238, shift 213)
clock trim                                  80        none
last repair, first round                    0         702 (shift 593, func 109)
last repair, second round                             52 (shift 39, func 13)
total                                       8,585     1,205
=========================================== ========= ============================

Cells and area by one count for both databases (core cells, taps and fill left out), R11 after
the last repair's first round, before the power swap:

======================== ============ ============
Figure                   R10c         R11
======================== ============ ============
cells                    80,700       73,261
cell area                9,937 um2    9,395 um2
SLVT cells               4,692        4,686
======================== ============ ============

After the first round R11 holds 7,432 hold buffers fewer than release 1.1 (1,153 against 8,585),
9% of the cells and 5.5% of the cell area, and 7,380 fewer with the second round's 52. Sign-off's own counts of R10c are 81,731 cells and 9,982 um2. The power
swap of R11a moved 8,943 SLVT data-path cells to LVT with setup unchanged at +17.0 ps (its
extraction), which left 1.8% SLVT.

The clock trim of R11 is byte-for-byte R11a's, and R11a's final database, after its last
repair and pin trim, passed the clock report in both modes at both corners: insertion 322.2,
362.7 and 358.1 ps at SS, ``clk_q`` skew 67.1 ps with the macros, crossing windows ``clk_h``
7.2 to 58.8 ps and ``clk_q`` 7.4 to 61.6 ps (FF floor, SS ceiling), macro lead 38.5 to 49.2 ps
on all 36 pins and the ``scan_clk`` span 67.1 ps (SS) and 53.0 ps (FF). Against the trim's own
measurement after its routing, the last repair and the pin trim moved the window floors by 0.0
and -0.2 ps and the ``clk_q`` skew from 71.7 to 67.1 ps, inside the trim's 8 ps margins. That
last repair routed without the full reroute, so R11's first round, which has it, is not
covered by this figure.

Not measured on R11: sign-off, the power split, the hold buffers by class and the own checks,
since no final database was made.
