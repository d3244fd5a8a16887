R10: clock trees planned to their targets, release 1.1
=======================================================

R10 carries no RTL change. It changes the clock trees in three places, from the plan in the
specification (Clock trees and latency budget, Tree plan and margins):

- test legs of two and three LVT buffers on the ``scan_clk`` inputs of the ``clk_h`` and
  ``clk_q`` multiplexers, placed with the root cells before the tree is built;
- a clock trim after routing (``make eco``) that lifts the ``clk_q`` leaves of the delay-line
  field into a 30 ps band under the latest ``clk_q`` register, steps each crossing leaf into the
  window aimed at 8 ps (FF) to 60 ps (SS), and sizes each macro pin buffer for a 38 ps lead
  under a 70 ps cap on the ``clk_q`` skew, with the pin buffers measured in place;
- a shift-mode pass in the last hold repair (``make hold``), in a session of its own;
- a pin trim after the last hold repair (``make trim``), which swaps macro pin buffers and
  their delay cells between the SLVT and LVT versions of one footprint, so nothing is placed or
  routed again.

It also adds the shift mode to the clock report and writes the SDC views in a stable order.

Builds
------

The trim was built twice in one build folder before the clean run, each time from synthesis
or from the stage that changed, at eight threads:

- R10a, the first build, sized the macro pin buffers from a table of delays and stepped the
  leaves with the kit's table delays;
- R10b, the second build, swaps each candidate pin buffer in and reads its arrival with the
  routed parasitics, and takes the copy and BUFx2 steps from what R10a measured on its routed
  leaves (20.8 and 39.5 ps at SS where the tables gave 26.5 and 49.0 ps).

- R10c adds the pin trim to R10b: the stages up to the routed trim are reused, the last hold
  repair runs again (it adds no buffer, as in R10b), and the trim swaps 16 cells on 14 pins.

R10 is the clean run of the release's flow inputs, built into an empty build folder with one
``make signoff``. Figures below are R10b's where they name no run, since R10c changes only the
threshold voltage of 16 macro pin cells.

Clock report
------------

``make clock-report`` on R10b's final database, one OpenROAD session per mode and corner, after
the last routing change. R10c's differences follow the tables.

Functional mode, slow corner (SS):

.. code-block:: text

   clock  sinks       count   min_ps   max_ps  skew_ps
   clk_f  registers    3016    284.1    322.8     38.7
   clk_f  macros          4    273.0    280.7      7.7
   clk_f  all          3020    273.0    322.8     49.8
   clk_f  dividers        2     29.9     29.9      0.0
   clk_h  registers     167    342.3    364.0     21.7
   clk_h  all           167    342.3    364.0     21.7
   clk_q  registers    2631    314.1    360.2     46.1
   clk_q  macros         32    286.4    307.9     21.5
   clk_q  all          2663    286.4    360.2     73.7

   launch capture  pairs offset_min_ps offset_max_ps  worst_skew_ps
   clk_f  clk_h       64          45.3          58.1           58.1
   clk_h  clk_f       66          39.6          59.4           59.4
   clk_f  clk_q      280          23.4          54.4           54.4
   clk_q  clk_f     1093          17.2          61.9           61.9
   clk_h  clk_q        0             -             -              -
   clk_q  clk_h       65         -25.7           3.4           25.7

   PASS  insertion delay clk_f 322.8 ps, limit 350 ps
   PASS  insertion delay clk_h 364.0 ps, limit 420 ps
   PASS  insertion delay clk_q 360.2 ps, limit 420 ps
   PASS  skew clk_f, registers and macros, 49.8 ps, limit 80 ps
   PASS  skew clk_h, registers and macros, 21.7 ps, limit 80 ps
   PASS  skew clk_q, registers and macros, 73.7 ps, limit 80 ps
   PASS  crossing skew clk_f/clk_h, 130 pairs, worst 59.4 ps, limit 80 ps
   PASS  clk_h after clk_f, 39.6 to 59.4 ps, window 0 to 70 ps
   PASS  crossing skew clk_f/clk_q, 1373 pairs, worst 61.9 ps, limit 80 ps
   PASS  clk_q after clk_f, 17.2 to 61.9 ps, window 0 to 70 ps
   PASS  crossing skew clk_h/clk_q, 65 pairs, worst 25.7 ps, limit 80 ps
   FAIL  macro lead, 36 pins, 39.4 to 52.0 ps, window 30 to 50 ps, 4 pins outside

Functional mode, fast corner (FF):

.. code-block:: text

   PASS  insertion delay clk_f 186.4 ps, limit 350 ps
   PASS  insertion delay clk_h 196.2 ps, limit 420 ps
   PASS  insertion delay clk_q 208.0 ps, limit 420 ps
   PASS  skew clk_f, registers and macros, 31.3 ps, limit 80 ps
   PASS  skew clk_h, registers and macros, 14.9 ps, limit 80 ps
   PASS  skew clk_q, registers and macros, 57.2 ps, limit 80 ps
   PASS  crossing skew clk_f/clk_h, 130 pairs, worst 20.7 ps, limit 80 ps
   PASS  clk_h after clk_f, 7.8 to 20.7 ps, window 0 to 70 ps
   PASS  crossing skew clk_f/clk_q, 1373 pairs, worst 45.7 ps, limit 80 ps
   PASS  clk_q after clk_f, 8.2 to 45.7 ps, window 0 to 70 ps
   PASS  crossing skew clk_h/clk_q, 65 pairs, worst 23.4 ps, limit 80 ps
   info  macro lead, 36 pins, 15.4 to 36.5 ps, window 30 to 50 ps, 29 pins outside (judged at the slow corner)

Shift mode, slow corner (SS), arrivals from the ``scan_clk`` pin:

.. code-block:: text

   tree     sinks       count   min_ps  mean_ps   max_ps  span_ps
   clk_f    registers    3016    305.7    326.2    344.4     38.7
   clk_f    macros          4    294.6    299.0    302.3      7.7
   clk_f    all          3020    294.6    326.1    344.4     49.8
   clk_f    dividers        2     51.5     51.5     51.5      0.0
   clk_h    registers     167    321.1    335.3    342.8     21.7
   clk_h    all           167    321.1    335.3    342.8     21.7
   clk_q    registers    2631    313.7    342.1    359.8     46.1
   clk_q    macros         32    286.1    298.0    307.6     21.5
   clk_q    all          2663    286.1    341.6    359.8     73.7
   scan_clk all          5850    286.1    333.4    359.8     73.7

   tree        mean_ps     min_ps     max_ps
   clk_h           9.1       26.5       -1.6
   clk_q          15.5       -8.5       15.4

Shift mode, fast corner (FF):

.. code-block:: text

   tree     sinks       count   min_ps  mean_ps   max_ps  span_ps
   clk_f    registers    3016    167.4    184.2    198.1     30.7
   clk_f    macros          4    166.8    170.5    173.6      6.8
   clk_f    all          3020    166.8    184.2    198.1     31.3
   clk_f    dividers        2     27.4     27.4     27.4      0.0
   clk_h    registers     167    172.2    181.1    187.1     14.9
   clk_h    all           167    172.2    181.1    187.1     14.9
   clk_q    registers    2631    171.9    191.3    209.0     37.2
   clk_q    macros         32    151.9    161.6    167.2     15.4
   clk_q    all          2663    151.9    190.9    209.0     57.2
   scan_clk all          5850    151.9    187.2    209.0     57.2

   tree        mean_ps     min_ps     max_ps
   clk_h          -3.0        5.3      -11.0
   clk_q           6.7      -15.0       10.9

================================== ============== ============== ============== ============
Figure                             R9             R10a           R10b           Aim
================================== ============== ============== ============== ============
clk_q skew with the pins, SS       80.9 ps        63.6 ps        73.7 ps        70 ps
clk_q register spread, SS          53.0 ps        41.0 ps        46.1 ps        30 ps
clk_q after clk_f, SS              14.1 to 50.6   15.8 to 49.4   17.2 to 61.9   up to 60
clk_q after clk_f, FF              -0.3 to 37.1   0.4 to 36.2    8.2 to 45.7    from 8
clk_h after clk_f, SS              35.4 to 57.8   35.8 to 55.7   39.6 to 59.4   up to 60
clk_h after clk_f, FF              4.8 to 19.8    5.3 to 17.8    7.8 to 20.7    from 8
SS ceiling less 1.7 x FF floor     51.1 ps        48.7 ps        48.0 ps        48 ps
macro lead, SS                     26.2 to 40.2   23.1 to 46.4   39.4 to 52.0   38 ps
pins outside 30 to 50 ps           4 of 36        8 of 36        4 of 36        none
scan_clk span, SS / FF             142.4 / 87.9   63.6 / 51.7    73.7 / 57.2    70 ps
insertion clk_f / clk_h / clk_q    324/363/352    323/361/354    323/364/360    350/420/420
================================== ============== ============== ============== ============

R10c, slow corner, functional mode:

.. code-block:: text

   PASS  insertion delay clk_f 322.8 ps, limit 350 ps
   PASS  insertion delay clk_h 364.0 ps, limit 420 ps
   PASS  insertion delay clk_q 360.2 ps, limit 420 ps
   PASS  skew clk_f, registers and macros, 46.7 ps, limit 80 ps
   PASS  skew clk_h, registers and macros, 21.7 ps, limit 80 ps
   PASS  skew clk_q, registers and macros, 68.0 ps, limit 80 ps
   PASS  crossing skew clk_f/clk_h, 130 pairs, worst 59.4 ps, limit 80 ps
   PASS  clk_h after clk_f, 39.6 to 59.4 ps, window 0 to 70 ps
   PASS  crossing skew clk_f/clk_q, 1373 pairs, worst 61.9 ps, limit 80 ps
   PASS  clk_q after clk_f, 17.2 to 61.9 ps, window 0 to 70 ps
   PASS  crossing skew clk_h/clk_q, 65 pairs, worst 25.7 ps, limit 80 ps
   PASS  macro lead, 36 pins, 37.9 to 49.6 ps, window 30 to 50 ps

R10c, the pin trim on R10b's database: macro lead 37.9 to 49.6 ps with no pin outside 30 to 50 ps,
``clk_q`` skew with the pins 68.0 ps (SS) and 54.4 ps (FF), ``clk_f`` skew 46.7 ps (SS), and
``scan_clk`` span 68.0 and 54.4 ps. The windows, insertion delays and register spreads are
R10b's. The clock report passes in both modes at both corners.

What the clock trim planned and what it got, on R10b's routed database before the trim and after
its routing: window floor 8.1 ps planned and 8.2 ps measured (FF), ceiling 62.0 and 61.9 ps
(SS), lead 33.8 to 40.0 ps planned and 39.4 to 52.0 ps measured, ``clk_q`` skew with the pins
59.0 and 73.7 ps. The last hold repair added no buffer in either mode, so its routing moved
nothing.

In R10b the window keeps the 8 ps margin of the plan at both corners, the ``clk_q`` skew and the
shift-mode span are within 80 ps with 6 ps to spare, and the test legs bring the divided trees
to within 9.1 and 15.5 ps (SS) of the ``clk_f`` tree's mean under ``scan_clk``. One figure still
missed before the pin trim: four pins of ``g_ram[0]`` and ``g_ram[1]`` lead by 51.1 to 52.0 ps. Each has a delay
cell ahead of its pin buffer (``HB1xp67_ASAP7_75t_L`` or ``HB2xp67_ASAP7_75t_SL``), and those
delays still come from the table, which gave about 12 ps more than the routed cells. The
``clk_q`` register spread stays at 46.1 ps, against the band of 30 ps, because the leaves at
the root end of the field need more than a copy and less than a copy and a delay cell.

Attempts on the macro lead
--------------------------

The specification's 30 to 50 ps lead has now had five attempts over R8 to R10, two of them
under this plan:

1. Placement-parasitic branches (R7, R8): the routed lead missed on 25 of 36 pins.
2. ECO with incremental routing (R9): stopped on pins without access points, 519 violations.
3. ECO with pin access for every instance (R9): 4 of 36 pins at 26.2 to 29.1 ps.
4. This plan, table-sized pin buffers (R10a): 8 of 36 pins at 23.1 to 29.5 ps. The table
   missed the routed buffer delays by up to 13 ps. Measured in place on R10a's final database,
   another pin buffer brought each of the eight pins into 30 to 50 ps.
5. This plan, pin buffers measured in place (R10b): 4 of 36 pins at 51.1 to 52.0 ps, each
   behind a delay cell whose delay came from the table.
6. This plan, a pin trim after the last routing change (R10c): every pin whose lead lies
   outside 33 to 47 ps gets the mix of SLVT and LVT versions of its buffer and delay cell that
   comes nearest 40 ps, each mix read in place with the routed parasitics at SS. 14 pins were
   trimmed and all 36 lie at 37.9 to 49.6 ps. The swaps keep each cell's footprint and pins, so
   the routing and every other arrival stay as they were.

The router log of R9's incremental-routing attempt was not kept, so the access points could
not be read again. The trim keeps pin access for every instance and reroutes the whole
design, and its aims were set with margins against that movement.

Worst paths
-----------

``make path-report``, slow corner, setup, functional mode (ps):

.. code-block:: text

   group                check    slack   launch  capture    skew   crpr uncert    lib    cells    wires  stg    port  startpoint -> endpoint  (largest ce
   clk_f any            setup     15.7    315.9    255.2   -60.7    8.6  -30.0  -17.9    872.0     12.1   21     0.0  u_nco_mixer.sine_delay[3][5]$_DFF_P
   clk_h any            setup    237.6    304.7    302.8    -1.9    4.6  -60.0  -12.3    612.8     80.2   13     0.0  u_clock_reset.frame_phase[1]$_SDFF_
   clk_q any            setup    221.1    303.8    291.2   -12.6    0.0 -120.0  -15.6    325.4      5.0   15   300.0  scan_in[0] -> u_tap_window.hist_bin
   clk_f internal       setup     15.7    315.9    255.2   -60.7    8.6  -30.0  -17.9    872.0     12.1   21     0.0  u_nco_mixer.sine_delay[3][5]$_DFF_P
   clk_h internal       setup    968.7    355.5    308.6   -46.9   37.7  -60.0  -20.5    927.9     13.6   33     0.0  u_interp_stage1.z1_i[0]$_DFF_P_ -> 
   clk_q internal       setup   1813.0    346.0    313.4   -32.6   49.6 -120.0    0.0     83.8      0.1    2     0.0  u_tap_window.word_pipe[0][135]$_DFF
   clk_f to clk_h       setup    237.6    304.7    302.8    -1.9    4.6  -60.0  -12.3    612.8     80.2   13     0.0  u_clock_reset.frame_phase[1]$_SDFF_
   clk_h to clk_f       setup    618.2    354.4    264.4   -90.0    4.6  -30.0  -35.1    214.3     17.1    3     0.0  u_clock_reset.u_rst_h_sync.sync_sta
   clk_f to clk_q       setup    278.9    303.6    290.9   -12.7    4.6 -120.0  -20.8    544.9     27.4   15     0.0  u_frame_handoff.sweeping_q$_SDFFE_P
   clk_q to clk_f       setup    116.0    342.1    259.5   -82.6    4.6  -30.0  -20.4    684.5     71.1   20     0.0  u_clock_reset.u_rst_q_sync.sync_sta
   clk_q to clk_h       setup   1563.9    343.7    300.4   -43.3    4.6  -60.0  -21.5    314.8      1.1   13     0.0  u_interp_stage1.branch_valid$_SDFF_
   clk_h to clk_q       setup        -  no path
   sync in              setup    221.8    303.8    265.0   -38.8    0.0  -30.0  -13.0    146.0     50.5    4   500.0  sync_in -> u_clock_reset.sync_r$_SD
   envelope in          setup   3183.3    343.7    299.1   -44.6   17.4 -120.0  -24.6    112.8     32.1    4   500.0  env_valid -> u_ingress.port_valid$_
   upstream in          setup    281.6    303.8    277.6   -26.2    0.0  -30.0  -17.8    193.7      0.5   10   450.0  us_q[1] -> u_subtractor.upstream_q[
   scan in              setup    221.1    303.8    291.2   -12.6    0.0 -120.0  -15.6    325.4      5.0   15   300.0  scan_in[0] -> u_tap_window.hist_bin
   cancel out           setup     77.8    316.5    303.8   -12.7    0.0  -30.0    0.0    269.4     60.1    4  -550.0  u_subtractor.cancel_q[8]$_DFF_P_ ->
   response out         setup   2969.7    342.1    326.3   -15.8   17.4 -120.0    0.0    358.8    103.4    6  -450.0  u_clock_reset.u_rst_q_sync.sync_sta
   scan out             setup    424.0    358.7    303.8   -54.9    0.0  -30.0    0.0    137.4     53.7    2  -300.0  u_interp_stage2.delayed_i[0][43]$_D
   weight_bank read     setup    297.0    279.8    260.5   -19.3    8.6  -30.0  -20.5    621.9     19.8   12     0.0  u_weight_engine.g_bank[0].u_ram.u_m
   weight_bank write    setup    204.0    305.2    242.4   -62.8   20.5  -30.0  -55.0    589.7     79.2    6     0.0  u_clock_reset.frame_phase[0]$_SDFF_
   delay_line read      setup   3246.7    303.9    292.4   -11.5   17.4 -120.0  -25.1    576.0     38.2    7     0.0  u_delay_line.g_ram[8].u_ram.u_macro
   delay_line write     setup   3021.9    357.9    263.4   -94.5   17.4 -120.0  -55.0    671.4     54.7   17     0.0  u_ingress.delay[1]$_SDFFE_PN1P_ -> 

The limit of ``clk_f`` is the path of R9, the NCO sine delay line into the LMS downconverter,
now at +15.7 ps with 60.7 ps of clock skew between its launch and its gated capture branch.
The trim did not touch that skew.

Hold buffers
------------

By the classes of R9's record (``make path-report``; each buffer once, under its worst path):

============================================== ========= =========
Class (mode)                                   R9        R10b
============================================== ========= =========
scan hop Q to SI, functional                   5,789     5,736
short path within one clock                    1,009     926
tree offset between clocks, functional         805       812
shift mode, D path across trees                1,184     226
shift mode, SRAM input across trees            504       63
SRAM input hold, functional and shift          274       218
input ports                                    475       375
shift mode, scan hop or D path in one tree     397       229
total                                          10,437    8,585
============================================== ========= =========

The test legs removed most of the shift-mode classes across trees (1,688 to 289 buffers). The
repair after the tree inserted 546 buffers in its shift step, against 2,205 in R9. The other
classes are those of R9 and stand for later recovery.

Sign-off
--------

``signoff run --record`` ended in SIGNOFF PASS on R10b's database and again on R10c's (29 checks
passed each time, the lock and the rebuilt views among them; frozen, antenna, levels and faults
have nothing to judge). The 17 recorded figures of R10c equal R10b's but for the power, 92.372
against 92.373 mW, and ``runs/signoff.csv`` is R10c's record. ``signoff run --release`` on R10c
then ended in SIGNOFF PASS with 30 checks passed: lock 3 of 3, rebuilt 6 of 6 and the record
19 of 19 among them, with nothing open.

============================== ================ ================
Sign-off figure                R9               R10b
============================== ================ ================
setup slack, func SS           +18.3 ps         +15.7 ps
hold slack, worst (FF)         +5.7 ps          +8.0 ps
hold slack, func and shift SS  +24.5 ps         +24.4 ps
synthesized cells              70,922           70,922
cell area                      10,090 um2       9,982 um2
wire length                    351,189 um       349,244 um
power on the workload          92.31 mW         92.37 mW
IR drop                        1.23%            1.23%
DRC, routing, LVS              clean            clean
============================== ================ ================

The own checks on R10b: every one passes except the clock report, which fails on the macro
lead alone. On R10c every own check passes: the clock simulations on the RTL and the routed netlist, xprop,
loop latency, mutant proofs, scan shift of all eight chains, Vt mix (5.7% SLVT), the clock report,
the views check and the views repeat.

Clean rebuild
-------------

R10 is a clean clone of commit 13c75b2 (R10b's flow inputs and views, before the pin trim)
built into an empty build folder with one ``make signoff`` at eight threads, in 139 minutes.
Its sign-off ended in SIGNOFF PASS with 30 checks passed, the rebuilt views 6 of 6 and the
record 19 of 19 against R9's ``runs/signoff.csv`` among them. Its 17 recorded figures, the clock
trim's plan and its clock report before and after the trim's routing are exactly R10b's.
``make signoff`` then exited with status 1, because the own clock report failed on the four pin
leads, as on R10b.

The same checkout was then moved to the release commit fbede71 and ``make views`` was run in
the same build folder. The stages up to the clock trim were reused; the last hold repair (whose
makefile had changed), the pin trim, the final stage and the views ran again. The trim swapped
the same 16 cells on 14 pins, the six committed views came out byte-identical to R10c's, and the
clock report passes in both modes at both corners (lead 37.9 to 49.6 ps, ``clk_q`` skew 68.0 ps).
``signoff run --record`` on that database ended in SIGNOFF PASS (29 checks passed) and wrote a
``runs/signoff.csv`` identical to the committed one, and ``signoff run --release`` ended in
SIGNOFF PASS with 30 checks passed: lock 3 of 3, rebuilt 6 of 6 and the record 19 of 19.

The release database is therefore rebuilt from committed files in two steps in one build
folder, not by one ``make signoff`` from an empty one. R10 shows the second-to-last state
(commit 13c75b2) from a clean checkout, and the pin trim on top of it repeats R10c exactly.

