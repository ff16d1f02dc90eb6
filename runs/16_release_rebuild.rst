.. ------------------------------------------------------------
.. 16_release_rebuild.rst   make signoff from a fresh clone
.. ------------------------------------------------------------

=========================================
Run 16: release run from a fresh clone
=========================================

``make signoff`` was run once in a fresh clone of commit 86c9c38 with an
empty build folder. It synthesized, placed and routed both levels, ran
each level's ECO stage, ran the sign-off command on each, then the
project's own checks, the strict antenna deck and the hand-off views with
their check. The whole run took 54 minutes.

1 Results
=========

The table gives each step of the run with its time and last line.

======================  =======  ======  ===================================================================
Step                    Verdict  Time    Last line
======================  =======  ======  ===================================================================
build-rdc_pair          PASS     38 s
eco-rdc_pair            PASS     16 s    eco: nothing repaired, no cell or wire changed
signoff-rdc_pair        PASS     893 s   SIGNOFF OPEN rdc_pair: 26 passed; open: bench, coverage, mutants,
                                         gatesim
build-holbeach_rdc      PASS     42 s
eco-holbeach_rdc        PASS     17 s    eco: nothing repaired, no cell or wire changed
signoff-holbeach_rdc    PASS     912 s   SIGNOFF OPEN holbeach_rdc: 27 passed; open: bench, coverage,
                                         mutants, gatesim, levels
scan-shift              PASS     8 s     6 chains, 15,155 flops, 10 reset sources toggled
xreset                  PASS     0 s     control outputs known after reset
floorplan               PASS     1 s     22 passed, 0 failed at the top
own-checks              PASS     552 s   reset domains, flat timing, flat clocks, hierarchy hold
antenna                 PASS     535 s   no marker; worst ratio 160.2 (pair) and 198.1 (top)
handoff                 PASS     1 s     both folders and their manifests
views                   PASS     217 s   LEF and DEF agree, SDC clocks complete, port slack within tolerance
======================  =======  ======  ===================================================================

The script ended with ``signoff: 13 passed, 0 failed``. A step passes on
exit status 0, and the sign-off command exits 0 on SIGNOFF OPEN, so the
two sign-off steps passed while both levels stay open.

2 Against the recorded figures
==============================

The final DEF of each level came out byte for byte equal to the layout of
run 15, and the sign-off command's ``record`` check, which holds the main
figures to within 2% of ``runs/signoff.csv``, passed at both levels. The
table compares the main figures.

===============================  ==============  ==============  ==============  ==============
Figure                           Pair, run 15    Pair, run 16    Top, run 15     Top, run 16
===============================  ==============  ==============  ==============  ==============
Setup slack, slow                +1.394 ns       +1.394 ns       +0.527 ns       +0.527 ns
Hold slack, fast                 +0.085 ns       +0.085 ns       +0.012 ns       +0.012 ns
IR drop                          0.087%          0.087%          0.52%           0.52%
Power, workload                  33.3 mW         33.3 mW         157.5 mW        157.5 mW
Flat hold, func / shift paths    flat            flat            +0.094 ns,      +0.094 ns,
                                                                 +0.109 ns       +0.109 ns
===============================  ==============  ==============  ==============  ==============

3 Open
======

Both levels are OPEN, not PASS, because ``stop_restart`` seed 32 fails
its bit-error bound (run 09). ``signoff run --release`` was not run: its
bars allow no open item, so it cannot pass while that run is listed.
Release 1.0 is therefore not declared.
