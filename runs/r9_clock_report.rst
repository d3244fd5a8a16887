R9: clock report
================

``make clock-report`` on R9's final database, with the flow's extracted parasitics and the
functional constraints, one OpenROAD session per corner. Arrivals count from the ``clk_f`` pin,
late ones at the slow corner and early ones at the fast corner.

Slow corner (SS):

.. code-block:: text

   clock  sinks       count   min_ps   max_ps  skew_ps
   clk_f  registers    3016    288.8    323.6     34.8
   clk_f  macros          4    278.3    279.5      1.2
   clk_f  all          3020    278.3    323.6     45.3
   clk_h  registers     167    338.5    363.3     24.7
   clk_q  registers    2631    298.9    351.9     53.0
   clk_q  macros         32    271.1    306.2     35.1
   clk_q  all          2663    271.1    351.9     80.9

   launch capture  pairs offset_min_ps offset_max_ps  worst_skew_ps
   clk_f  clk_h       64          35.4          56.6           56.6
   clk_h  clk_f       66          36.9          57.8           57.8
   clk_f  clk_q      280          16.0          39.7           39.7
   clk_q  clk_f     1093          14.1          50.6           50.6
   clk_q  clk_h       65         -26.5           4.8           26.5

   FAIL  skew clk_q, registers and macros, 80.9 ps, limit 80 ps
   PASS  clk_h after clk_f, 35.4 to 57.8 ps, window 0 to 70 ps
   PASS  clk_q after clk_f, 14.1 to 50.6 ps, window 0 to 70 ps
   FAIL  macro lead, 36 pins, 26.2 to 40.2 ps, window 30 to 50 ps, 4 pins outside

Fast corner (FF):

.. code-block:: text

   PASS  insertion delay clk_f 187.0 ps, limit 350 ps
   PASS  insertion delay clk_h 195.8 ps, limit 420 ps
   PASS  insertion delay clk_q 201.6 ps, limit 420 ps
   PASS  skew clk_q, registers and macros, 58.5 ps, limit 80 ps
   PASS  clk_h after clk_f, 4.8 to 19.8 ps, window 0 to 70 ps
   FAIL  clk_q after clk_f, -0.3 to 37.1 ps, window 0 to 70 ps, 5 pairs outside

Insertion delay is within its cap in every clock at both corners (323.6, 363.3 and 351.9 ps at
SS against 350, 420 and 420 ps), skew within each clock is within 80 ps except ``clk_q`` at SS,
and skew at every crossing pair is within 80 ps (57.8 ps at worst). The four pins that lead by
less than 30 ps are the read clocks of ``g_ram[12]`` to ``g_ram[15]`` (26.2 to 29.1 ps). R8's
figures are in its own record.

Shift mode
----------

The shift mode was added to the report after release 1.0 and run on R9's final database
(``scripts/clock_report.tcl`` with the shift constraints, one session per corner). Arrivals
count from the ``scan_clk`` pin. R9 has no test legs, so the divided trees skip the divider
path and arrive early.

Slow corner (SS):

.. code-block:: text

   tree     sinks       count   min_ps  mean_ps   max_ps  span_ps
   clk_f    registers    3016    309.5    327.8    344.3     34.8
   clk_f    macros          4    299.1    299.6    300.3      1.2
   clk_f    all          3020    299.1    327.7    344.3     45.3
   clk_f    dividers        2     50.7     50.7     50.7      0.0
   clk_h    registers     167    271.2    289.2    295.9     24.7
   clk_h    all           167    271.2    289.2    295.9     24.7
   clk_q    registers    2631    229.8    255.9    282.7     53.0
   clk_q    macros         32    201.9    217.9    237.0     35.1
   clk_q    all          2663    201.9    255.5    282.7     80.9
   scan_clk all          5850    201.9    293.7    344.3    142.4

   tree        mean_ps     min_ps     max_ps
   clk_h         -38.6      -27.9      -48.4
   clk_q         -72.3      -97.2      -61.6

   info  insertion delay scan_clk 344.3 ps, no cap
   FAIL  skew scan_clk, registers and macros of all three trees, 142.4 ps, limit 80 ps

Fast corner (FF):

.. code-block:: text

   tree     sinks       count   min_ps  mean_ps   max_ps  span_ps
   clk_f    registers    3016    169.6    185.4    198.4     28.8
   clk_f    macros          4    166.6    170.1    173.7      7.0
   clk_f    all          3020    166.6    185.4    198.4     31.8
   clk_f    dividers        2     27.0     27.0     27.0      0.0
   clk_h    registers     167    148.0    159.0    164.0     16.0
   clk_h    all           167    148.0    159.0    164.0     16.0
   clk_q    registers    2631    130.9    147.7    168.9     38.0
   clk_q    macros         32    110.5    122.2    132.4     21.9
   clk_q    all          2663    110.5    147.4    168.9     58.5
   scan_clk all          5850    110.5    167.3    198.4     87.9

   tree        mean_ps     min_ps     max_ps
   clk_h         -26.3      -18.7      -34.4
   clk_q         -38.0      -56.2      -29.5

   info  insertion delay scan_clk 198.4 ps, no cap
   FAIL  skew scan_clk, registers and macros of all three trees, 87.9 ps, limit 80 ps

The span under ``scan_clk`` is 142.4 ps at SS and 87.9 ps at FF, against 80 ps, so R9 fails the
shift-mode check at both corners. The ``clk_h`` and ``clk_q`` trees reach their registers
38.6 and 72.3 ps before the ``clk_f`` tree on average at SS, and 26.3 and 38.0 ps at FF.
