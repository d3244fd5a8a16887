R8: macro branches aimed at their routed lead, RTL freeze
=========================================================

This run is R7 with two changes to the macro clock branches. The repeaters and the nets they
drive now have different names (R7's clash stopped sign-off's gate simulation), and the rounds
aim each branch later by the lead that R7 gained in routing for its kind of tap: 60 ps on a
test multiplexer's output, 17 ps on other ``clk_q`` nets and 5 ps on ``clk_f``.

The gains did not repeat. With the new aim the rounds chose other taps (mostly the first
buffered ``clk_q`` net instead of the trunk) and smaller pin buffers, and routing then moved
the leads by only 1 to 23 ps. The pins came out 13 to 39 ps ahead instead of 30 to 50 (clock
report, slow corner):

============================== ================== ================== ==================
Figure (slow corner)           R5                 R7                 R8
============================== ================== ================== ==================
clk_q skew with the macros     157.7 ps           110.0 ps           50.5 ps
clk_f skew with the macros     44.8 ps            58.6 ps            47.4 ps
macro lead, range              -84.8 to 82.3 ps   43.9 to 90.4 ps    12.8 to 38.7 ps
pins outside 30 to 50 ps       30 of 36           30 of 36           25 of 36
clk_q after clk_f, range       3.6 to 54.7 ps     -2.1 to 47.0 ps    -5.3 to 38.6 ps
same at the fast corner        -11.9 to 34.7 ps   -9.5 to 29.2 ps    -15.3 to 24.3 ps
============================== ================== ================== ==================

Every macro clock now arrives ahead of its registers at both corners, and skew including the
macros is within 80 ps in every clock at both corners (``clk_q`` 37.4 ps at FF). Two targets of
the tree stay missed. Most register-file pins lead by 25 to 32 ps, under the 30 to 50 ps that
the specification asks for, and the two south-west register files (``g_ram[8]`` and
``g_ram[9]``) by 13 to 22 ps. ``clk_q`` also arrives up to 5.3 ps before ``clk_f`` at 214
crossing pairs (slow) and up to 15.3 ps at 740 pairs (fast), where the specification wants 0 to
70 ps after. Sign-off's hold check covers those crossings and passes. The arrivals that the rounds
measure come from placement parasitics, which do not predict the routed branches well, so the
next step is to tune the pin buffers on the routed database as an ECO.

Flow report after routing:

.. code-block:: text

   clock    corner  check     wns_ps      tns_ps  failing
   clk_f    slow    setup       17.4         0.0        0
   clk_f    fast    hold        14.7         0.0        0
   clk_h    slow    setup      151.0         0.0        0
   clk_q    slow    setup      231.6         0.0        0
   clk_q    fast    hold        14.8         0.0        0

   clock    pins       count  late_min  late_max  late_skew
   clk_f    registers   3016     274.3     305.1       30.7
   clk_f    macros         4     257.7     259.3        1.6
   clk_h    registers    167     334.3     342.3        8.0
   clk_q    registers   2631     297.4     324.6       27.2

(This table counts only the 16 read clocks of the register files; the clock report has all 32.)

Sign-off (``signoff run signoff/vashka_src.toml --record``, both modes, SS, TT and FF) ends in
SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels and faults had nothing to
judge. The comparison with the RTL passed (seven of seven items, two compare points on 20,000
random cycles). The project's own checks that ``make signoff`` runs after it gave: clock,
xprop and loop-latency simulations pass, the scan shift simulation passes on all eight chains
(five of 725 flops, three of 724, no mismatch), the Vt mix is 4.7% SLVT, and the clock report
fails on the macro lead and the ``clk_q`` window above. A plain ``make signoff`` afterwards
reused every flow stage, compared the run with the record and ended in SIGNOFF PASS with 29
checks, followed by the same own-check results (exit status 1, from the clock report).

============================== ================ ================
Sign-off figure                R5               R8
============================== ================ ================
setup slack, func SS           +29.9 ps         +17.4 ps
hold slack, worst (FF)         +7.4 ps          +14.7 ps
hold slack, shift SS           +22.5 ps         +33.1 ps
placed cells                   81,182           81,234
cell area                      9,891 um2        9,896 um2
wire length                    348,785 um       349,156 um
power on the workload          91.87 mW         92.04 mW
IR drop                        1.23%            1.23%
DRC and router violations      0                0
============================== ================ ================


RTL freeze
----------

No RTL change came out of R5 to R8. The comparison with the RTL failed only because synthesis
recoded a state register, which the synthesis settings now prevent (R6). The RTL is therefore
frozen as it stands, unchanged since it last moved for the LMS timing paths (R2). The outline
that the specification's starting utilization of 52% gives at an aspect ratio of 2:1 is fixed
with it:

=============== ==================== ===============
Outline         Width x height (um)  Area (um2)
=============== ==================== ===============
die             245.16 x 122.58      30,052
core            240.84 x 118.26      28,482
=============== ==================== ===============

From here on an RTL change needs a reason from a report, a review finding or a failing test,
named in its commit and in the run record that follows it.

The picture (``doc/images/layout.png``, drawn by ``scripts/layout_picture.tcl``) is this run's
final database with nets and filler hidden.
