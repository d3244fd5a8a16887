R5: scan-shift hold, scan_en and scan_clk buffers
=================================================

Run R4's sign-off found three back-end misses: hold in the ``shift`` mode (-30 ps at SS), the
slew of the unbuffered scan-enable net (5,801 loads) and the missing input buffer on
``scan_clk``. This run keeps R4's synthesis and placement and changes only the steps after it.

Shift hold is repaired in steps of its own, once after the tree (``4_2_shift_hold``) and once
at global route (``5_1_shift_hold``), each in a session with the shift constraints alone and
the LMS clock gate opened by case analysis. In the shift mode ``test_mode`` holds the gate's SE
at 1, and OpenSTA passes no edge through an ASAP7 ICG with SE held at 1, so the 1,076 gated
registers were untimed in the flow (every earlier miss ended on them) while sign-off timed them.
Swapping modes inside one OpenROAD session crashed OpenSTA, hence the separate sessions. ``scan_en`` gets a port buffer and a repair with its case
lifted and an input delay before the tree, since a constant net has no slew and the stock
repair passes it by. ``scan_clk`` gets a port buffer next to its pin. Five small LVT buffers
between the ``clk_h`` multiplexer and its trunk move ``clk_h`` from about 50 ps ahead of
``clk_f`` to 16 to 44 ps after it (means at SS and FF), inside the specification's 0 to 70 ps.

Sign-off (whole run, both modes, SS, TT and FF):

============================== ================ ================
Figure                         R4               R5
============================== ================ ================
setup slack, func SS           +31.4 ps         +29.9 ps
hold slack, func FF            +7.6 ps          +7.4 ps
hold slack, shift SS           -30.3 ps         +22.5 ps
hold slack, shift FF           not met          +7.4 ps
slew, scan_en branch           over             met
placed cells                   78,859           81,182
IR drop                        1.23%            1.23%
power                          91.65 mW         91.87 mW
============================== ================ ================

The only failing check left was ``rtl``: 214 of 5,893 registers of the routed netlist had a
next state that differs from the RTL, all in the packet parser. ``equiv`` (routed against
synthesized netlist) passed, so the difference lay between the RTL and synthesis. The
comparison listed ``u_ingress.state[2]`` and ``state[3]`` as registers without a partner. Yosys
had recoded the two-bit parser state as one-hot, and the comparison then paired the one-hot
bits 0 and 1 with the RTL's binary bits of the same names. This is fixed in R6.

The clock report, written after this run, fails R5 on three figures: ``clk_q`` skew with the
register files (157.7 ps at SS), the macro lead (30 of 36 clock pins outside 30 to 50 ps) and,
at the fast corner, ``clk_q`` arriving up to 11.9 ps before ``clk_f`` at 450 crossing pairs.
