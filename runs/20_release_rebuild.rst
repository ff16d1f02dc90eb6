.. ------------------------------------------------------------
.. 20_release_rebuild.rst   make signoff from a fresh clone of release 1.0
.. ------------------------------------------------------------

===============================================
Run 20: release 1.0 rebuilt from a fresh clone
===============================================

``make signoff`` was run once in a fresh clone of the release commit
a5ea828 (tag ``v1.0``) with an empty build folder. It synthesized,
placed and routed both levels, ran each level's ECO stage and the
sign-off command on each, then the project's own checks, the strict
antenna deck and the hand-off views with their check. The whole run took
81 minutes.

1 Results
=========

The table gives each step of the run with its time and last line.

======================  =======  ======  ===================================================================
Step                    Verdict  Time    Last line
======================  =======  ======  ===================================================================
build-rdc_pair          PASS     40 s
eco-rdc_pair            PASS     14 s    eco: nothing repaired, no cell or wire changed
signoff-rdc_pair        PASS     1330 s  SIGNOFF PASS rdc_pair: 30 passed; not applicable: frozen, macros,
                                         rebuilt, levels
build-holbeach_rdc      PASS     61 s
eco-holbeach_rdc        PASS     25 s    eco: nothing repaired, no cell or wire changed
signoff-holbeach_rdc    PASS     2021 s  SIGNOFF PASS holbeach_rdc: 32 passed; not applicable: frozen,
                                         rebuilt
scan-shift              PASS     8 s     6 chains, 15,187 flops, 10 reset sources toggled
xreset                  PASS     0 s     control outputs known after reset
floorplan               PASS     1 s     22 passed, 0 failed at the top
own-checks              PASS     578 s   reset domains, flat timing, flat clocks, hierarchy hold
antenna                 PASS     567 s   no marker; worst ratio 190.0 (pair) and 198.6 (top)
handoff                 PASS     0 s     both folders and their manifests
views                   PASS     197 s   LEF and DEF agree, SDC clocks complete, port slack within tolerance
======================  =======  ======  ===================================================================

The script ended with ``signoff: 13 passed, 0 failed``. Both sign-off
runs gave SIGNOFF PASS, so release 1.0 rebuilds from its own checkout.

2 Against the recorded figures
==============================

The final DEF of each level came out byte for byte equal to the layout of
runs 18 and 19. The GDS files differ only in the date of their header.
The sign-off command's ``record`` check, which holds the main figures to
those of ``runs/signoff.csv`` (run 18), passed at both levels. The table
compares the main figures.

===============================  ==============  ==============  ==============  ==============
Figure                           Pair, run 18    Pair, run 20    Top, run 18     Top, run 20
===============================  ==============  ==============  ==============  ==============
Setup slack, slow                +1.436 ns       +1.436 ns       +1.044 ns       +1.044 ns
Hold slack, fast, worst mode     +0.087 ns       +0.087 ns       +0.034 ns       +0.034 ns
IR drop                          0.075%          0.075%          0.63%           0.63%
Power, workload                  34.4 mW         34.4 mW         161.8 mW        161.8 mW
Coverage, lines and branches     96.1%, 95.2%    96.1%, 95.2%    97.2%, 95.9%    97.2%, 95.9%
Mutants, all and control         30/30, 20/20    30/30, 20/20    28/30, 19/20    28/30, 19/20
Flat setup and hold, func        flat            flat            +0.923 ns,      +0.923 ns,
                                                                 +0.094 ns       +0.094 ns
Flat hold, shift paths           flat            flat            +0.094 ns       +0.094 ns
Strict antenna, worst ratio      190.0           190.0           198.6           198.6
===============================  ==============  ==============  ==============  ==============

3 Continuous integration
========================

``.ci/run`` ran on a clean clone of the same commit with an empty home
folder and passed 9 of 9 steps in 13 minutes (``ci: 9 passed, 0 failed``).
