=========================
Vashka-SRC floorplan
=========================

The die is a 2:1 rectangle with the long side east-west, and the data flows from west to east
through three fields. The numbers below are those of run R3 (see the run records), made with the
settings in ``flow/floorplan.mk``.

Outline
=======

The outline follows from the synthesized area at the starting utilization of 52%. At the sizing
synthesis the cells took 8,262 um2 and the twenty macros 6,554 um2, 14,816 um2 in all, so the
core needs 28,492 um2. As a 2:1 rectangle that is 240.84 x 118.26 um, and with a 2.16 um margin
the die is 245.16 x 122.58 um (30,052 um2). Run R3's own synthesis came out 2% larger, which puts
the starting utilization at 52.9%. The outline is fixed with the RTL freeze of run R8, and the
STEP reset fix after the freeze raised the synthesized area to a starting utilization of 53.2%.

Fields
======

Each field is as wide as its share of the synthesized cell and macro area, so all three start
near the core's utilization. The delay-line field is at least as wide as its register-file rows
plus the gap for the clock pin.

============ =========== ============================== ============== ==============================
Field        Width (um)  Macros                         Cells (um2)    Density at placement (R3)
============ =========== ============================== ============== ==============================
delay line   107.57      16 x fakeregfile_64x64         2,874          39.4%
weighting    85.54       4 x fakeram_256x64             2,453          47.7%
output       47.74       none                           2,935          50.3%
============ =========== ============================== ============== ==============================

The delay-line field holds ingress, the basis generator, the delay-line multiplexers and the tap
window. Its sixteen register files stand in two rows of eight, flush with the north and south
core edges. Their pins lie on one long side, so each row is four mirrored pairs (FN, then N) with
the pin sides facing a shared 8 um channel, and the pairs abut back to back. A row is about 99 um
long. The weighting field holds the four banks as two mirrored pairs on the north and south edges,
pins facing their channel, with the MAC pipeline and the LMS update between them. The output field
holds the interpolators, the NCO and mixer, the subtractor and the downconversion. No macro is
turned by 90 degrees, since their pins are on M4, which runs horizontally.

Keep-outs
=========

Rows stop 1 um short of every macro edge. Each pair's pin channel carries a soft blockage, which
keeps the placer's logic out but leaves room for the pair's enable and hold buffers.

Pins
====

========== ========================================================= ==============================
Edge       Ports                                                     Position
========== ========================================================= ==============================
west       sync_in, env_valid, env_cfg, env_i, env_q, rsp_valid,     whole edge, in bus order
           rsp_data
south      us_valid, us_i, us_q                                      eastern half
east       cancel_valid, cancel_i, cancel_q                          southern half
north      clk_f, scan_clk, rst_f_n, rst_h_n, rst_q_n, test_mode,    clk_f on the boundary of the
           scan_en, scan_in, scan_out                                delay-line and weighting fields
========== ========================================================= ==============================

Power grid
==========

M1 and M2 carry the rails, M5 and M6 straps run across the core and over the macros at 5.4 um,
and an M7 to M9 mesh (10.8, 10.8 and 21.6 um) feeds them from the M9 supply pins. Both macro
fields reach about 5 W/mm2 (19.2 mW of register files and 14 mW of banks), so the pitches were
set from that density. Summing the drop of each layer between its feed points gives about 5 mV,
0.8% of 0.63 V, against the 2% limit per rail. The M4 supply pins of every macro join the M5
straps above them. M8 and M9 get their RC before the flow's own drop analysis, since the platform
gives them none. Sign-off's static drop on run R9 is 1.23% (8.6 mV).

Clock trees
===========

Each tree starts at its test multiplexer in the rows under the ``clk_f`` pin, where the
divider registers sit as well, and the tree builder takes it from a trunk buffer. The
register-file and bank clock pins are kept off the builder's trees and hang on branches of
their own (one for each macro or neighbouring pair). The tree plan in the specification (Clock
trees and latency budget) sets the aims. Their margins come from how far the arrivals moved
between a plan and the routed layout in earlier runs:

=============================================== ================ ================================
Movement                                        Size             Run
=============================================== ================ ================================
macro branches, placement estimate to routing   1 to 67 ps       R8, depending on the branch
macro lead, ECO plan to its routed result       up to 13.8 ps    R9 (aimed at 40 ps, 26.2 ps
                                                                 measured)
crossing window floor, ECO plan to routing      3.7 ps           R9 (aimed at 5 ps, 1.3 ps)
crossing window floor, last hold repair         1.6 ps           R9 (1.3 to -0.3 ps)
``clk_q`` skew with the pins, last hold repair  0.2 ps           R9 (80.7 to 80.9 ps)
=============================================== ================ ================================

The largest movements came where the plan used table delays for cells that the same round then
resized, so the trim measures its small steps in place and keeps its aims at least 8 ps inside
each limit. The test legs sit beside the multiplexers that they feed, in the same rows, and are
placed firm with the other root cells.

Cell count
==========

=============================== ========= ===========================================
Stage                           Cells     Note
=============================== ========= ===========================================
synthesis, TAPS = 4             69,814    run R3
synthesis, TAPS = 3             72,730    same flow settings, for the sizing decision
placement, TAPS = 4             76,129    run R3, scan inputs tied low by 5,800 ties
placement, chains stitched      70,346    run R4, the ties gone
after tree, repair and routing  78,859    run R4, 7,212 hold buffers, no filler
synthesis, states kept          69,131    run R6 on, with ``-nofsm``
placement, chains stitched      69,721    run R8
after tree, repair and routing  81,234    run R8, with shift hold and macro branches
synthesis, STEP reset fix       70,922    run R9
placement, chains stitched      71,516    run R9
after the clock ECO             83,367    run R9, with the ECO's leaf steps and hold buffers
after the clock trim            81,731    run R10b, test legs and trim; 1,852 fewer hold buffers
=============================== ========= ===========================================

The plan expected about 50,000 placed cells. One tap changes the logic by about a thousand cells
only, because the MAC is folded in time, and with three taps synthesis happened to map the rest
into more cells (area fell by 470 um2, most of it the fourth bank). TAPS = 4 therefore comes
nearest 50,000 and also gives the required twenty macros, so we keep it. Neither value comes near
50,000, so the planned size is corrected to about 81,000 cells, the count of the routed run R8.
Nothing was padded or cut.
