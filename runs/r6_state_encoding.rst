R6: state registers in the RTL's encoding
=========================================

Synthesis now runs with ``-nofsm`` (``SYNTH_ARGS``), so the packet parser's state register
keeps its two-bit encoding. Sign-off's comparison with the RTL passed on the placed netlist of
the new synthesis, and again on this run's routed netlist (seven of seven items). Two compare
points (a basis product bit and ``u_ingress.step[4]``) rest on 20,000 random cycles instead of
a proof, which the check notes. Synthesis gave 69,131 cells (R5: 69,794). The rest of the flow
is R5's.

Every other check passed except ``electrical``. At the slow corner 70 pins were over the
320 ps slew limit by up to 27 ps, on two nets: a 63-load select net in the weighting field
(``net5917``, driven by a BUFx6f that placement's repair added) and a 67-load branch of
``scan_en`` (``net7077``). Both met the limit with global-route parasitics, so the repair never
saw them. R7 repairs with a 15% slew margin from global route on, and repairs ``scan_en`` again
with its case lifted before global route.

============================== ================ ================
Figure                         R5               R6
============================== ================ ================
synthesized cells              69,794           69,131
placed cells                   81,182           80,924
setup slack, func SS           +29.9 ps         +25.3 ps
hold slack, FF                 +7.4 ps          +7.9 ps
rtl                            214 registers    pass
slew, func SS                  met              70 pins over
============================== ================ ================

R6 was built in a copy of the repository at the same commit with the old macro clock hook, so
its macro leads are those of R5 (0 of 36 pins inside 30 to 50 ps after the tree). Its database
is not the one signed off.
