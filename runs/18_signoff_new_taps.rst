.. ------------------------------------------------------------
.. 18_signoff_new_taps.rst   whole sign-off after the new interpolator taps
.. ------------------------------------------------------------

=============================================
Run 18: whole sign-off with the new taps
=============================================

Both levels were built again from the RTL of commit a474fcd, whose
interpolator holds the least-squares taps of run 17. The sign-off command
ran in full with ``--record`` on each level, the partition first, and the
project's own checks then ran on the same layouts. The files that the
layouts depend on are those of commit 7bfb537. Each level's ECO stage
found no violation and left its database unchanged::

    eco: nothing repaired, no cell or wire changed: build/rdc_pair/eco/rdc_pair.def is final/rdc_pair.def unchanged
    eco: nothing repaired, no cell or wire changed: build/holbeach_rdc/eco/holbeach_rdc.def is final/holbeach_rdc.def unchanged

1 A first partition run
=======================

The first whole run of the partition failed on one item::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2/max: 5.9155e+05 (at most 5.8575e+05)
    SIGNOFF FAIL rdc_pair (not signed off): 28 passed; failed: goals

The floorplan sized the partition from the netlist's cell area, and the
wider outer taps added about 130 cells to each interpolator, so the die
grew to 387.36 x 1,527.12 um. The outline was fixed at RTL freeze, so the
core is now held at its frozen 374.88 x 1,508.22 um, and the floorplan
reports the netlist's utilization, 58.5% (commit b9f3193). Every other
check of that run passed, bench, gate-level runs, coverage, mutants and
faults included.

2 Sign-off
==========

The last lines of the two reports were::

    SIGNOFF PASS rdc_pair: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF PASS holbeach_rdc: 31 passed; not applicable: frozen, rebuilt, record

The table compares the main figures with run 15.

===============================  ==============  ==============  ==============  ==============
Figure                           Pair, run 15    Pair, run 18    Top, run 15     Top, run 18
===============================  ==============  ==============  ==============  ==============
Cells after synthesis            17,142          17,427          7,552           7,552
Cell area, placed (um2)          343,894         348,130         276,397         277,752
Setup slack, func, slow          +1.394 ns       +1.436 ns       +0.527 ns       +1.044 ns
Hold slack, func, fast           +0.085 ns       +0.090 ns       +0.111 ns       +0.111 ns
Hold slack, shift, fast          +0.090 ns       +0.087 ns       +0.012 ns       +0.034 ns
Clock slew, typical              61.7 ps         62.4 ps         123.1 ps        110 ps
IR drop (limit 1.5% each)        0.087%          0.075%          0.52%           0.63%
Power, workload                  33.3 mW         34.4 mW         157.5 mW        161.8 mW
Die (um2), goal of the lock      585,694         585,694         4,129,348       4,129,348
Router violations, DRC, LVS      0, clean        0, clean        0, clean        0, clean
Testbench runs                   15 of 16        16 of 16        19 of 20        20 of 20
Coverage, lines and branches     not measured    96.1%, 95.2%    not measured    97.2%, 95.9%
Mutants, all and control         not measured    30/30, 20/20    not measured    28/30, 19/20
Faults caught                    4 of 4          4 of 4          9 of 9          9 of 9
===============================  ==============  ==============  ==============  ==============

The top's setup is set by the formatter port's skid buffer path. Its shift
hold at the fast corner is +0.034 ns, from ``afe_sample0[3]`` to the pin of
``u_pair0``, against +0.012 ns in run 15; the flow's hold margin at the
ports was kept. The gate-level runs passed all twelve listed runs on the
synthesized and final netlists at both levels. The top's three mutant
survivors (10, 16 and 99) are the three argued equivalent in the design
review's section 2, and the partition has none.

3 Own checks
============

The project's own checks ran on the same layouts, with the sign-off
command's parasitics of both levels.

==========================  =======  ===========================================================
Check                       Verdict  Figures
==========================  =======  ===========================================================
Reset domains               PASS     15,187 registers, each on one synchronizer of its own clock
Flat timing, func           PASS     setup +0.923 ns (slow), hold +0.094 ns (fast)
Flat timing, shift          PASS     setup +15.20 ns, hold +0.094 ns (fast) on the chains' paths
Recovery, removal, flat     PASS     +1.253 ns and +0.226 ns on 15,187 reset pins
Flat clocks                 PASS     skew 0.467 ns worst (clk_smp3, slow), insertion 2.563 ns
Hierarchy hold              PASS     flat at most 0.138 ns below the views, 0.15 ns allowed
Scan shift                  PASS     6 chains, 15,187 flops, 10 reset sources toggled
Four-state reset run        PASS     control outputs known for 200 ``clk_ring`` cycles
Floorplan                   PASS     22 of 22 items at the top, partition utilization 60.0%
Strict antenna deck         PASS     no marker, worst ratio 190.0 (pair) and 198.6 (top)
Hand-off views              PASS     LEF against DEF, Liberty against flat timing
==========================  =======  ===========================================================

The register count rose by 32 from run 15, one more bit in each of the
two outer coefficient registers of the eight interpolators. In shift mode
the data pins of scan flops, which the chains do not use, are reported
apart: their worst hold is -0.040 ns at
``u_pair1/u_station.u_loader_sync.stage_q[0][5]``, the first stage of a
synchronizer, for a capture cycle only (run 15: -0.004 ns in ``u_pair3``).
Neither required mode uses that path.

4 Not done
==========

The partition's placed utilization of 60.0% lies near the top of the
floorplan check's band of 55 to 61%. DRC density was not checked.
