=============================
Vashka-SRC design review
=============================

The plan was reviewed before design work by reviewers who had no part in it and who were given
only the requirements and the plan. Each finding below was shown with a concrete failing case,
and the plan was fixed before the RTL was written. A second reading of the plan added the cases
R2-1 to R2-6, a reading of the clock-tree plan for release 1.1 against run R9's records
added CT-1 to CT-3, and a reading of the hold and power recovery plan for release 1.2 against
run R10's records added RH-1 to RH-6, and a reading of the release 1.3 plan (the bypass ECO)
against the released specification, RTL, cases and run records added E-1 to E-5. The last column names the bench case (``+case=NAME`` of the top-level testbench),
the own check or the run that covers the finding. Where it says "planned", the test or run does
not exist yet and the finding stays open in ``signoff/pending`` (for RH-1 to RH-5, under the
project's own key for release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A sync pulse that loads the divider shortens a ``clk_q`` period to 2 or 3 ns and ``clk_h`` to 1 ns, so ``clk_q`` paths fail for a cycle, and skipped phases drop sweep and packet writes.
     - The counter never loads. A disagreeing pulse holds it for one to three cycles, so phases only stretch and the frame phase repeats. The stretched frame and four more are lost.
     - clock simulation (``make clock-sim``), resync at every phase; bench case ``sync``
   * - DR-2
     - serious
     - ``rst_f_n`` alone stops the divided clocks while their domains keep state, so ``rsp_valid`` stays high and a half-parsed packet continues.
     - ``rst_f_n`` also clears the ``clk_h`` and ``clk_q`` synchronisers, output valid flags are forced by the synchronised reset, and envelope words are taken only after a sync pulse.
     - bench cases ``resets`` and ``reset_all``
   * - DR-3
     - serious
     - Reset, then D = 1000 at entry 20, gives a valid window at entry 24 that reads an unwritten entry.
     - A fill count since reset saturating at 1024; the window needs D + 4 entries since the restart and four since the last change of D.
     - bench case ``delay``
   * - DR-4
     - serious
     - LMS updates use present-time conditions while the error left the subtractor 21 cycles earlier. A long ``us_valid`` gap pulls every weight toward zero.
     - A valid bit rides with every estimate sample, is ANDed with ``us_valid`` at the subtractor and follows the residual through both decimators. A write needs its own valid error.
     - bench cases ``us_gap`` and ``sync``; ``resets`` (``rst_h_n`` alone)
   * - DR-5
     - serious
     - Gating the update clock at freeze strands a held write, which later overwrites a packet-written weight. The decimators restart with stale residuals.
     - The update unit stops issuing reads, lets the writes in flight land, then reports frozen and gates its clock. Valid bits clear at unfreeze.
     - bench cases ``freeze`` and ``weights``
   * - DR-6
     - serious
     - Cells ahead of the trees leave the ``clk_q`` tree 277 ps of its 420 ps cap, and an ICG on a crossing launcher costs 30 to 45 ps more.
     - A latency budget per tree, SLVT root cells and trunks, tree wires on M5 and above, no clock gate on a crossing launcher.
     - clock report (``make clock-report``) on run R10b: insertion 323, 364 and 360 ps at SS, skew with the macros 50, 22 and 74 ps, both divided clocks 0 to 70 ps after ``clk_f`` at every crossing pair at both corners; with the pin trim (run R10c) the macro lead is 37.9 to 49.6 ps and the ``clk_q`` skew 68.0 ps
   * - DR-7
     - serious
     - The first synthesis count cannot be compared with 50,000 placed cells, since about 7,700 hold buffers and 8 to 24% growth come later.
     - The first synthesis projects placed cells from the growth and the hold buffers, marked as an estimate; placement confirms it.
     - runs table: cells at synthesis and at placement
   * - DR-8
     - serious
     - Eight pipelined 16 x 16 multipliers do not fit in a 50 um weighting field (80 to 117% dense).
     - Field widths from the synthesized area of their units, at most about 60% density each.
     - runs table and placement density map per field
   * - DR-9
     - minor
     - Bins computed from unwritten entries address the banks while priming, and an unknown address wipes a bank in a kit-style model.
     - Bins and products of an invalid window are forced to zero.
     - bench case ``delay``; four-state simulation of the whole block with every SRAM word unknown at start (``make xprop-sim``)
   * - DR-10
     - minor
     - At the largest step a weight update overflows 16 bits.
     - Updates saturate, and STEP values below the stable bound are rejected.
     - bench cases ``adapt`` and ``packets``
   * - DR-11
     - minor
     - Bins from the top eight bits of the magnitude of psi1 never exceed 181, so 29% of each bank is unused.
     - The bin is scaled by 362 / 65536 so that sqrt(2) * 32768 lands in bin 255.
     - bench case ``adapt`` (bins of large envelopes)
   * - DR-12
     - minor
     - ``clk_q`` from bit 1 of a binary count rises on a falling edge of ``clk_h``.
     - Each divided clock is its own register and every ``clk_q`` rise is a ``clk_h`` rise.
     - clock simulation
   * - DR-13
     - minor
     - The stable step was set from the 40-cycle loop, not from the whole loop.
     - The specification derives the step bound from the whole loop delay of 17 updates.
     - bench case ``adapt`` at STEP_MIN
   * - DR-14
     - minor
     - The clock pin over the north-west bank, and 3 um left between the delay-line row and the field edge.
     - Clock pin and clock unit in the gap between the fields, pin channels of 8 um, rows of 99 um.
     - own floorplan check (``make floorplan-check``)
   * - DR-15
     - minor
     - Eight chains each within one tree cannot be balanced within 10%.
     - Chains may change tree, with a lockup latch at each change.
     - own floorplan check traces the eight chains and their lockup latches; scan shift simulation of the routed netlist (``make scan-shift-sim``, run R10b)
   * - DR-16
     - minor
     - The delay-line field has the banks' power density and more total power, and M8 and M9 have no resistance in the platform.
     - Mesh pitch set over both macro fields, and M8 and M9 RC set before the flow's drop analysis.
     - sign-off run of R10b: static drop 1.23%
   * - R2-1
     - serious
     - The STEP limit was inverted: mu = 2^-STEP, so the plan accepted STEP = 0 and rejected safe steps.
     - The smallest stable STEP (7) is derived from the whole loop, and smaller values are rejected.
     - bench cases ``packets`` (STEP 6 is RANGE) and ``adapt`` (converges at STEP 7)
   * - R2-2
     - serious
     - After a resync, entries written before the stretch are read 2 ns late but marked valid for up to 1000 frames, and LMS trains on them.
     - A lost frame restarts the fill count and clears every valid bit in the delay line and tap window including the copy that LMS pairs with errors.
     - bench case ``sync`` ,
   * - R2-3
     - serious
     - ``rst_q_n`` asserted asynchronously just before an edge clears part of a bank request, and ``clk_f`` writes the wrong bin.
     - ``rst_h_n`` and ``rst_q_n`` alone are synchronised on assertion too; only ``rst_f_n``, which resets every domain, asserts at once.
     - clock simulation (assertion timing); bench cases ``resets`` and ``reset_all``
   * - R2-4
     - serious
     - A weight write accepted just before a resync is dropped in a lost frame while the sender is told nothing.
     - A packet bank access stays pending through lost frames, is done in the first good frame, and is answered only after the access.
     - bench case ``sync``
   * - R2-5
     - minor
     - Back-to-back weight reads overrun the byte-wide response port with no stated outcome.
     - One packet may be outstanding. A packet consumed while busy is dropped whole and sets STATUS.overrun.
     - bench case ``packets``
   * - R2-6
     - serious
     - After a reset in mid-packet, payload bytes are taken as a new command.
     - ``env_i[8]`` marks a packet's first byte. Words without it are discarded in IDLE and set STATUS.framing.
     - bench cases ``resets`` and ``packets``
   * - CT-1
     - serious
     - Test legs that copy the divider path would repeat the functional offsets in the shift mode, which span 271.1 to 363.3 ps at SS in R9: 92.2 ps under one clock, ``scan_clk``, against 80 ps.
     - The test legs line the divided trees up with ``clk_f`` under ``scan_clk``. The clock report gives ``scan_clk``'s span over all three trees against 80 ps, with each tree's span and the offsets between trees.
     - clock report, shift mode, SS and FF: run R9 fails (142.4 and 87.9 ps, no test legs); run R10b passes (73.7 and 57.2 ps, divided trees within 15.5 ps of ``clk_f``'s mean), run record R10
   * - CT-2
     - serious
     - A root offset cannot hold the 0 to 70 ps window at both corners, since delays grow about 1.7 times from FF to SS. R9's ``clk_q`` pairs at -0.3 to 37.1 ps (FF) and 14.1 to 50.6 ps (SS) leave about 7 ps at either end, less than routing moves them.
     - The window is budgeted at both corners together (latest SS offset less 1.7 times the earliest FF offset under 70 - 2.7 m). Each crossing leaf gets its own step from its own pairs, and each corner is measured in a session of its own.
     - clock report at both corners on the final database: run R10b, ``clk_h`` and ``clk_q`` 7.8 and 8.2 ps after ``clk_f`` at worst at FF, 59.4 and 61.9 ps at worst at SS (48.0 ps by the budget, a margin of 8 ps), run record R10
   * - CT-3
     - serious
     - No post-route step was planned, while no run met the lead and the window without one. Routed arrivals moved 3 to 67 ps from placement estimates, and R9's last hold repair alone moved the skew from 80.7 to 80.9 ps and the window from +1.3 to -0.3 ps.
     - A post-route clock trim is a scripted stage (``make eco``), with aims at least 8 ps inside each limit. (It repaired hold in its round until release 1.2, see RH-2.) The clock report that judges the layout reads the final database, after the last routing change.
     - clock report on the final database, in run record R10: the trim's window, skew and span hold through its routing (planned floor 8.1 ps, measured 8.2 ps); the macro lead missed on 4 of 36 pins at 51.1 to 52.0 ps, and the pin trim after the last routing change (``make trim``, run R10c) brought all 36 to 37.9 to 49.6 ps
   * - RH-1
     - serious
     - With the SI check removed in the functional mode, the hop into a ``clk_q`` scan flop keeps the same skew, data delay and 10 ps uncertainty in the shift mode, so +9 to +13 ps at FF. A shift-mode repair before routing with the same 20 ps margin buffers it again, so about 5,700 buffers would move class instead of going away.
     - The functional SDC drops the checks on the SI pins, with its reason, and ``make si-proof`` proves that no SI pin reaches a register with ``scan_en`` at 0. SI endpoints are left out of the repair at global route in both modes and are repaired only in the last hold repair on the routed database, in the shift mode.
     - hold buffers by class on R12's final database (``make path-report``, run record R12): no scan hop buffer in the functional mode (5,733 in R10c); no SI endpoint repaired before routing; the shift class holds 582, 470 of them on scan hops repaired in the last repair. ``make si-proof`` passes on R12's netlist and its self-test fails as it must
   * - RH-2
     - serious
     - The clock trim's own hold repair reads both corners in one session with a 10 ps margin and ``scan_en`` free. A ``clk_f`` to ``clk_q`` pair sized per corner then reads about -45 ps there and takes a chain of 4 to 10 buffers again on every trim run, up to the 2% cap.
     - The clock trim repairs no hold. Hold is repaired at one corner and in one mode per session, at global route and in the last repair after the trim.
     - R12's clock trim inserted no buffer, and its functional crossing class is 226 (812 in R10c), 182 of them from the last repair's single-corner sessions (run record R12)
   * - RH-3
     - serious
     - A threshold voltage swap on paths with slack picks the divider registers, whose count paths have hundreds of ps of slack. Each ``clk_h`` and ``clk_q`` sink then moves 12 to 15 ps later at SS, past the 70 ps window, and the trim only adds delay.
     - The power recovery swaps only SLVT data-path cells to LVT. Cells with a clock on an output, the test multiplexers, the clock gate, the cells behind the multiplexers' clock inputs back through two register stages (dividers, count and feedback logic, ``scan_clk`` legs) and every register keep their cells. Only the pin trim changes a clock-path cell.
     - clock report in both modes at both corners on R12's final database, after a power swap of 8,937 data-path cells with 1,264 clock-path cells kept: PASS, windows ``clk_h`` 7.7 to 58.0 ps and ``clk_q`` 7.7 to 61.8 ps (run record R12)
   * - RH-4
     - serious
     - Short paths within one clock keep +10.4 to +17.9 ps without a buffer at FF, but any repair before the trim's reroute needs a margin of 12 to 20 ps, since the reroute alone moved one path by 11.6 ps in R9. A measured margin before routing would keep most of the 926 buffers.
     - Paths that hold without a buffer are repaired only in the last hold repair, after the trim. The repair at global route takes only paths that fail by more than routing lifts them (5 ps, measured), up to that figure. The last repair's cap is about twice the count expected from the first clean build.
     - hold buffers by step and class on R12's final database (run record R12): 451 at global route and 754 in the last repair, against 8,505 before the trim in R10c; the short-path class is 125 (926 in R10c). The movement of each last-repair round is measured there
   * - RH-5
     - minor
     - The plan called all 68.1 mW of the macros their stated figures, but these add to 33.2 mW. The rest is their Liberty clock-pin energy, and the corner of the power figure was not stated.
     - ``make power-report`` splits the workload power at TT, sign-off's corner, into clock trees, registers, logic and macros, with the macros' stated figures apart from their Liberty energy.
     - power report on R10c (run record R11) and on R12 (run record R12): macros 33.2 mW stated and 34.9 mW Liberty, at TT, in both
   * - RH-6
     - minor
     - A source latency on a generated clock in the SDC, one way to give each corner its own divider delay, makes sign-off's constraints check fail, since sign-off measures that latency.
     - Each corner is repaired in a session of its own, and the SDC sets no source latency on a generated clock.
     - sign-off's sdc check in the early run (``make early``, in CI) and in R12's full run (21 of 21 items), with the SI exception. Neither SDC sets a clock latency
   * - E-1
     - serious
     - The plan allowed up to 1,000 rerouted nets. Every incremental route of new cells on this database had stopped at a scan flop's SE pin (DRT-1231, R9's trim and R11's second hold round), R11's incremental global route left 38 new nets without guides, and only R12's fresh pin access, which reroutes all 75,232 nets, routed clean.
     - The ECO's routing is tried first on a copy of R12's database: a free site on each side of each new cell, the 20 um move into the incremental global route, the route check, and rip-up of the nets at a DRT-1231 pin. The goal on rerouted nets is set from that trial. The clock trim is not run again.
     - routing trial in run record R13a: 13 cells and their 28 nets routed incrementally with no new pin access and no DRT-1231, 250, 72, 69 and 0 violations in four passes; 59 nets rerouted, from which the ECO configuration's goal is set
   * - E-2
     - serious
     - Repair of the ECO's own paths at FF alone misses paths that the reroute moves. R12 ends at +0.4 ps (SS) and +0.5 ps (FF) of shift-mode hold on ``scan_in[2]`` to ``u_ingress.rsp_payload[61]``, in the edited unit, and R12's rounds moved FF hold by up to -10.2 and -6.1 ps.
     - After the last routing of the ECO cells every endpoint is timed in each mode at SS and at FF, one session each, and repaired under 6.1 ps, 9.1 ps on port paths. The buffers are routed under the route check and count in the cell goal (150). Setup and hold are then read again in all four sessions.
     - ECO stage (``make eco-layout``) in run records R13a and R13 (clean build, the same buffers and figures): 136 hold buffers (127 shift FF, 9 functional FF), and the ECO configuration's sign-off: hold +3.7 ps (shift, FF), +6.3 ps (functional, FF), +17.3 ps (shift, SS, R12's +0.4 ps path) and +9.7 ps (functional, SS), setup +13.7 ps at SS
   * - E-3
     - serious
     - The released packets case writes CONTROL = 2 and expects RANGE. On the patched RTL that write sets ``bypass``, so the ECO bench would fail a released case, and a new file in ``tests/cases`` would fail release 1.2's cases check.
     - The ECO's cases, with packets regenerated (2 and 3 accepted, 4, 0x80000000 and 0x80000001 rejected), are in ``tests/cases/eco`` and are checked against the patched generator (``make eco-cases-check``). Release 1.2's check leaves that folder out. The bypass cases join existing runs as case lists.
     - ``make cases-check`` and ``make eco-cases-check`` in CI; the ECO bench (``make eco-bench``) runs release 1.2's cases and the five bypass cases on the patched RTL
   * - E-4
     - minor
     - The scan shift check reads each chain's length and parity from the stitcher's report and wants the netlist's scan flop count to equal their sum. After the ECO two chains are a flop longer with the other parity, while the report is R12's.
     - The ECO stage writes its own chain report, with each new flop after its neighbour (``eco/chain_report.py``).
     - ``make scan-shift-sim`` on the ECO netlist with that report, inside ``make signoff`` (run record R13: chain 2 726 and chain 5 725 flops, no mismatch)
   * - E-5
     - minor
     - The ``bypass`` path was budgeted as a bare 200 um net with hundreds of ps of slack. The reset gate makes the ``clk_q`` reset synchroniser a launcher too, and the net would run about 250 um and then through the estimate zeroing and the saturating subtract into 29 registers.
     - ``bypass`` is captured by one ``clk_f`` register beside the subtractor, which drives the gate. Both edges show one cycle later, within the next frame (Vashka-SRC specification, Bypass). Its slack is measured at placement.
     - ECO stage, placement timing: +551.1 ps at SS from ``u_clock_reset.u_rst_q_sync.sync_stage[2]`` through the reset gate into the capture register (run records R13a and R13); bench cases ``bypass`` and ``bypass_freeze`` check both edges
