R7: a clock branch for each macro pair
======================================

In R5 the macro clock pins landed between 129 ps behind and 52 ps ahead of the registers
that feed them, where the specification wants 30 to 50 ps ahead. The old hook put a buffer
beside each macro and tapped it on the tree net whose estimated arrival fitted. The macros sit
on the north and south edges, 50 to 200 um from the tree's branch points, and the only tree
nets near them are leaves, which arrive 30 to 70 ps too late for any buffer.

Each macro, or pair of macros whose clock pins lie within 12 um, now gets its own branch from
high up in the tree: a BUFx12 tap, BUFx24 repeaters at most 80 um apart, and a buffer beside
each clock pin whose size sets the last few tens of picoseconds. Taps and pin buffers are
chosen in up to ten rounds of measurement with placement parasitics. A net below the tree's
first fork takes one branch, the nets above it six, and the test multiplexer's output two, so
the branches do not move the registers' own skew. The run also repairs with a 15% slew margin
from global route on and repairs ``scan_en`` once more before global route (R6's slew misses).

After the tree 32 of 36 macro clock pins were 30 to 50 ps ahead. After routing they all came
out further ahead than the placement figures said, by a different amount for each kind of
branch (clock report, slow corner):

===================================== ============ ============ =================
Branch tap                            Lead at tree Lead routed  Gain in routing
===================================== ============ ============ =================
test multiplexer output (g_ram 8-11)  21 to 38 ps  87 to 90 ps  52 to 67 ps
other clk_q nets (g_ram 0-7, 12-15)   29 to 52 ps  44 to 75 ps  10 to 25 ps
clk_f nets (weight banks)             37 to 47 ps  44 to 50 ps  3 to 7 ps
===================================== ============ ============ =================

So ``clk_q`` skew with the register files fell from 157.7 ps (R5) to 110 ps, still over the
80 ps limit, and 30 of 36 pins were outside the window, now on the early side. R8 aims each
branch later by its measured gain.

The run could not be signed off. Each branch's repeaters and the nets they drive had the same
names (``macro_clock_11_0``), which Verilog does not allow, so sign-off's gate simulation
stopped in Yosys and 21 nets had no parasitics. The sign-off run was stopped there. Before
that, the electrical check (no slew over the limit, so R6's misses were mended), the slack
check (42 of 42 items, without the parasitics of those 21 nets) and LVS had passed. R8 names
the nets apart.
