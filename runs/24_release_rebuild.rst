.. ------------------------------------------------------------
.. 24_release_rebuild.rst   make signoff from a fresh clone of release 1.1
.. ------------------------------------------------------------

===============================================
Run 24: release 1.1 rebuilt from a fresh clone
===============================================

``make signoff`` was run once in a fresh clone of the release commit
343cc9a (tag ``v1.1``) with an empty build folder. It rebuilt release 1.0
from the RTL with each level's ECO stage, ran the capture ECO on each level,
the sign-off command on each ECO configuration, then the project's own
checks on the final layouts, the capture check on release 1.0's layouts,
the strict antenna deck and the hand-off views with their check. The whole
run took 91 minutes and ended with ``signoff: 16 passed, 0 failed``.

1 Steps
=======

==========================  =======  ======  ===================================================================
Step                        Verdict  Time    Last line
==========================  =======  ======  ===================================================================
build-rdc_pair              PASS     46 s
eco-rdc_pair                PASS     19 s    eco: nothing repaired, no cell or wire changed
capture-rdc_pair            PASS     21 s    capture eco: 254 delay cells added, none resized or removed
signoff-rdc_pair_eco        PASS     1295 s  SIGNOFF PASS rdc_pair_eco: 31 passed; not applicable: macros,
                                             rebuilt, levels
build-holbeach_rdc          PASS     53 s
eco-holbeach_rdc            PASS     22 s    eco: nothing repaired, no cell or wire changed
capture-holbeach_rdc        PASS     22 s    capture eco: 61 delay cells added, none resized or removed
signoff-holbeach_rdc_eco    PASS     1942 s  SIGNOFF PASS holbeach_rdc_eco: 33 passed; not applicable: rebuilt
scan-shift                  PASS     7 s     5 and 6 chains, 15,187 flops, 10 reset sources toggled
xreset                      PASS     0 s     control outputs known after reset
floorplan                   PASS     0 s     22 passed, 0 failed at the top
own-checks                  PASS     689 s   reset domains, flat timing in three modes, flat clocks, hierarchy
                                             hold, shift paths between ports
capture-bad                 PASS     112 s   the capture check fails on release 1.0's layouts
antenna                     PASS     463 s   no marker; worst ratio 190.0 (pair) and 198.6 (top)
handoff                     PASS     1 s     both folders and their manifests
views                       PASS     184 s   LEF and DEF agree, SDC clocks complete, port slack within tolerance
==========================  =======  ======  ===================================================================

2 Against the recorded figures
==============================

The final DEF of each level, ``capture/LEVEL.def``, came out byte for byte
equal to the layout of runs 22 and 23, and so did release 1.0's
``eco/LEVEL.def``, which the frozen tables start from. The GDS files differ
only in the date of their header. The ``record`` check of both sign-off
runs, which holds the main figures to ``runs/signoff.csv`` (run 22),
passed 16 of 16 items at each level.

===============================  ==============  ==============  ==============  ==============
Figure                           Pair, run 22    Pair, run 24    Top, run 22     Top, run 24
===============================  ==============  ==============  ==============  ==============
Setup slack, slow                +1.332 ns       +1.332 ns       +1.044 ns       +1.044 ns
Hold slack, fast, worst mode     +0.099 ns       +0.099 ns       +0.034 ns       +0.034 ns
Capture hold, fast / slow        +0.099 /        +0.099 /        +0.063 /        +0.063 /
                                 +0.337 ns       +0.337 ns       +0.224 ns       +0.224 ns
Cells added by the ECO           254             254             61              61
IR drop                          0.075%          0.075%          0.63%           0.63%
Power, workload                  34.37 mW        34.37 mW        161.80 mW       161.80 mW
Coverage, lines and branches     96.1%, 95.2%    96.1%, 95.2%    97.2%, 95.9%    97.2%, 95.9%
Mutants, all and control         30/30, 20/20    30/30, 20/20    28/30, 19/20    28/30, 19/20
Flat func setup and hold         flat            flat            +0.923 ns,      +0.923 ns,
                                                                 +0.094 ns       +0.094 ns
Flat capture hold, fast / slow   flat            flat            +0.040 /        +0.040 /
                                                                 +0.212 ns       +0.212 ns
Strict antenna, worst ratio      190.0           190.0           198.6           198.6
===============================  ==============  ==============  ==============  ==============

The capture check on release 1.0's layouts extracts them itself in this
run (``FLAT_EXTRACT=1``), since no release 1.0 sign-off ran here. It failed
with -0.241 ns at 505 endpoints at the fast corner and -0.088 ns at 9 at
the slow one, against -0.240 ns at 474 and -0.085 ns at 8 with the
sign-off parasitics of run 18 (runs 21 and 22).
