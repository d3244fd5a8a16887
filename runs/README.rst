============
Run records
============

One row per run that decided something. The figures of the last whole sign-off runs (R12 for release 1.2, R16 for
release 1.4) are kept in signoff.csv, written by the sign-off command with --record. Setup figures are at the slow
corner (SS, 0.63 V, 100 C) with the functional-mode constraints, 5% derates and the
specification's uncertainties, and hold is the worst of both corners. R1 to R3 stop at placement
(placement parasitics, ideal clocks, so hold, overflow and DRC were not run). From R4 on the runs
are routed. R4 and R7 give the flow's own final report, R5, R6, R8, R9, R10b and R10c
sign-off's figures, R11a sign-off's timing alone, R11 the flow's own figures and R11c and R12
sign-off's, R13a the ECO configuration's sign-off, R13 both configurations' sign-off
(release 1.2 / release 1.3), R14 the ECO configuration's release run and R15 and R16 release
1.4's record runs;
the DRC column is the router's count. Each run's record is in this folder.

===== ========================== ================= ============ ============= =========== ========== ========== ============= ============= ==========
Run   Change                     Stage reached     Synth cells  Placed cells  Cell area   WNS clk_f  TNS clk_f  Hold          Overflow      DRC
                                                                              (um2)       (ps)       (ns)
===== ========================== ================= ============ ============= =========== ========== ========== ============= ============= ==========
R1    full RTL, first placement  detailed place    not kept     77,561        9,378.8     -220.2     -35.7      not run       not run       not run
R2    LMS update and decimator   detailed place    not kept     77,769        9,410.5     -163.3     -15.5      not run       not run       not run
      paths shortened in RTL
R3    ABC delay-targeted         detailed place    69,814       76,129        9,230.3     +28.0      0.0        not run       not run       not run
      mapping (ABC_AREA = 1)
R4    scan chains, clock trees,  GDS               69,794       70,346        16,415      +31.4      0.0        +5.2 (fast)   0             0
      routing                                                   78,859 final  with fill
R5    scan-shift hold, scan_en   GDS, sign-off     69,794       70,346        9,891       +29.9      0.0        +7.4 (FF)     0             0
      and scan_clk buffers                                      81,182 final
R6    state registers kept in    GDS, sign-off     69,131       69,721        9,859       +25.3      0.0        +7.9 (FF)     0             0
      the RTL's encoding                                        80,924 final
R7    a clock branch for each    GDS               69,131       69,721        not kept    +20.6      0.0        +14.7 (fast)  0             0
      macro pair                                                80,987 final
R8    branches aimed at their    GDS, sign-off     69,131       69,721        9,896       +17.4      0.0        +14.7 (FF)    0             0
      routed lead                                               81,234 final
R9    STEP reset fix, clock ECO  GDS, sign-off,    70,922       71,516        10,090      +18.3      0.0        +5.7 (FF)     0             0
      and last hold repair       release 1.0                    83,367 final
R10a  test legs, clock trim      GDS               70,922       71,516        not kept    not kept   not kept   not kept      not kept      not kept
      with table pin buffers                                    not kept
R10b  pin buffers measured in    GDS, sign-off     70,922       71,516        9,982       +15.7      0.0        +8.0 (FF)     0             0
      place, calibrated steps                                   81,731 final
R10c  pin trim by threshold      GDS, sign-off,    70,922       71,516        9,982       +15.7      0.0        +8.0 (FF)     0             0
      voltage after routing      release 1.1                    81,731 final
R10   clean rebuild of R10b's    GDS, sign-off,    70,922       71,516        9,982       +15.7      0.0        +8.0 (FF)     0             0
      inputs, then the pin trim  release run                    81,731 final
R11a  SI false path, hold at     GDS, 118 shorts,  70,922       71,516        not kept    +17.0      0.0        -2.1 (FF,     0             118
      its cause, power swap      views stopped                  74,292 final                                    shift)
R11   last repair in two         last repair,      70,922       71,516        not run     not run    not run    +2.9 (FF,     0             not run
      rounds, views fixed        second round                   73,261 after                                    flow, first
                                 routing                        first round                                     round)
R11c  R11's first round,         GDS, sign-off,    70,922       71,516        9,440       +14.6      0.0        +0.9 (FF)     0             0, 38 open
      finished by hand           routing and LVS                                                                                            nets
                                 fail
R12   every buffer net routed,   GDS, sign-off,    70,922       71,516        9,444       +13.7      0.0        +0.4 (SS,     0             0
      pin access in both rounds  release 1.2                    74,344 final                                    shift)
R13a  bypass ECO on R12's        GDS, ECO          70,811       74,344 + 149  9,455       +13.7      0.0        +3.7 (FF,     0             0
      database                   sign-off          (patched     74,493 final                                    shift)
                                                   RTL)
R13b  R13a's stage again, from   GDS, views        70,811       74,344 + 149  9,455       +13.7 flow 0.0 flow   +5.8 (FF,     0             0
      a clean checkout                                          74,493 final                                    shift, flow)
R13   clean build of releases    GDS, both         70,922 /     74,344 /      9,444 /     +13.7 /    0.0        +0.4 (SS) /   0             0
      1.2 and 1.3, one make      sign-offs,        70,811       74,493 final  9,455       +13.7                 +3.7 (FF),
      signoff                    release 1.3                                                                    shift
R14   release 1.2 rebuilt, the   GDS, ECO          70,030       74,344 + 358  9,473       +13.7      0.0        +4.7 (FF,     0             0
      ECO with the clears of     sign-off fails    (patched     74,702 final                                    shift)
      the clk_q domain           equivalence       RTL)
R15   release 1.4 laid out anew  GDS, sign-off     70,030       70,657        9,360       +28.1      0.0        +2.9 (FF,     0             0
      by the flow from the       passes, clock     (patched     73,467 final                                    shift)
      patched RTL                report fails SS   RTL)
R16   clock mend on R15's final  GDS, sign-off and 70,030       70,657 + 156  9,372       +22.5      0.0        +3.5 (FF,     0             0
      database: two copies, 20   clock report      (patched     73,623 final                                    shift)
      LVT swaps, hold repair     pass              RTL)
===== ========================== ================= ============ ============= =========== ========== ========== ============= ============= ==========

``clk_h`` and ``clk_q`` met with at least 300 ps in R1 to R3 and with at least 100 ps from R4 on.
R6 was built from a copy of the repository with R5's clock tree hook, to see the comparison with
the RTL pass before the new hook was ready. The cell area of R4 includes filler.
R10a to R10c were built in one reused build folder, from the stage that changed. R10 is the clean
rebuild of R10b's flow inputs, which then took the pin trim in its own folder and came out as
R10c (run record R10).
R11a, R11b, R11 and R12 were each built from a clean checkout into an empty build folder, R12
with one ``make signoff`` (run record R12). R11b was
stopped during placement and is not in the table (run record R11). R11's cell count leaves out
taps and fill, a count that gives 80,700 for R10c against sign-off's 81,731.
