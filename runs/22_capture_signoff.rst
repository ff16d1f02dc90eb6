.. ------------------------------------------------------------
.. 22_capture_signoff.rst   sign-off of the capture ECO at both levels
.. ------------------------------------------------------------

==========================================================
Run 22: sign-off of the capture ECO, and the own checks
==========================================================

The layouts are those of run 21's ECO (stages of commit 5ac900f, capture
constraints of commit 7bcb903), signed off with the ECO configurations of
commit 4002ea3. Each level ran once, whole, with ``--record``:
``signoff run signoff/rdc_pair_eco.toml -j 8 --record``, then the same for
``holbeach_rdc_eco.toml``. The project's own checks then ran on the same
layouts with the sign-off parasitics of both levels.

1 Verdicts
==========

::

    SIGNOFF PASS rdc_pair_eco: 30 passed; not applicable: macros, rebuilt, levels, record
    SIGNOFF PASS holbeach_rdc_eco: 32 passed; not applicable: rebuilt, record

``frozen`` passed at both levels (6 of 6 items at the partition): ports,
pins, outline, placement and clock tree are those of release 1.0, and the
logic differs by buffers alone. Its figures: 254 cells added in the
partition and 61 at the top, none moved, removed or resized; 554 and 138
nets rerouted. The goals of the ECO passed (5 of 5 and 6 of 6, the locked
die-area goal included). ``crossings`` passed with the capture mode
searched, ``levels`` at the top read the partition's run, and the gate-level
runs passed 24 of 24 at each level. The top's mutant check left its three
known survivors (10, 16 and 99, design review section 2). The record check
wrote 14 figures of each configuration to ``runs/signoff.csv``; no earlier
row of these names existed to compare.

2 Before and after
==================

Release 1.0 is run 18 (configurations ``rdc_pair`` and ``holbeach_rdc``),
release 1.1 this run. Slack in ns; the capture rows of release 1.0 are from
run 21, since release 1.0 did not time that mode.

================================  ====================  ====================  ======================  ====================
Figure                            rdc_pair 1.0          rdc_pair 1.1          holbeach_rdc 1.0        holbeach_rdc 1.1
================================  ====================  ====================  ======================  ====================
Setup, func, slow                 +1.436                +1.332                +1.044                  +1.044
Hold, func, fast                  +0.090                +0.099                +0.111                  +0.111
Hold, shift, fast                 +0.087                +0.100                +0.034                  +0.034
Hold, capture, fast               -0.256 (stage)        +0.099                -0.058 (stage)          +0.063
Hold, capture, slow               -0.034 (stage)        +0.337                +0.132 (stage)          +0.224
Setup, capture, slow              +10.636 (stage)       +10.846               +14.810 (stage)         +15.109
Static IR drop (limit 1.5%)       0.075%                0.075%                0.63%                   0.63%
Power                             34.36 mW              34.37 mW              161.78 mW               161.80 mW
Cell area                         348,131 um2           352,211 um2           277,752 um2             278,639 um2
Utilization                       61.6%                 62.3%                 82.6%                   82.6%
Outline                           384.48 x 1,523.34     unchanged             2,570.40 x 1,606.50     unchanged
Strict antenna deck (limit 200)   190.0                 190.0                 198.6                   198.6
================================  ====================  ====================  ======================  ====================

The partition's functional setup fell by 0.104 ns. Its worst path is now
``afe_sample[10]`` to ``u_trk1.sample_q[4]``, where the stage's margin of
0.04 ns met that path's functional hold of +0.039 ns and added one delay
cell (``hold3634``). That cell is the one of the 254 that no capture path
needed; all others stand before the capturing flops of run 21's list, or
before the gates that feed them, and all 61 of the top's stand before the
read-pointer, overflow and discard synchronizers and the discard counts of
``u_ring_ctrl``.

3 Own checks on the same layouts
================================

``make own-checks`` with both levels' sign-off parasitics (8 flat sessions,
4 threads), then ``make scan-shift-pair scan-shift-top``, ``make xreset``,
``make antenna`` and the two bad inputs:

=======================================  ==============================  ==============================
Check                                    release 1.0 (run 18)            release 1.1 (this run)
=======================================  ==============================  ==============================
Flat func setup, slow / hold, fast       +0.923 / +0.094                 +0.923 / +0.094
Flat shift hold, paths that shift uses   +0.094                          +0.094
Flat shift, scan flops' data pins        -0.040 (reported)               +0.114 (reported)
Flat capture hold, fast / slow           -0.240 / -0.085 (run 21)        +0.040 / +0.212
Flat capture setup, fast / slow          +19.612 / +15.011 (run 21)      +19.612 / +15.010
Recovery / removal, 15,187 pins          +1.253 / +0.226                 +1.253 / +0.226
Worst skew (clk_smp3, slow; 0.7 ns)      0.467                           0.466
Insertion clk_smp2 / clk_ring / clk_fmt  2.563 / 2.357 / 1.427           2.563 / 2.357 / 1.427
Hierarchy hold, views above flat         0.138 at most                   0.137 at most
Shift paths between clock ports          not checked                     none (30,963 endpoints)
Reset domains                            PASS, 15,187 registers          PASS, 15,187 registers
Scan shift, both levels                  PASS                            PASS, 5 and 6 chains
Four-state reset run                     PASS                            PASS
Strict antenna deck                      190.0 / 198.6                   190.0 / 198.6
=======================================  ==============================  ==============================

The thinnest flat capture path at the fast corner is
``u_buffer3.u_wr.ovf_q`` to the first stage of
``u_ring_ctrl.u_overflow_sync`` (``clk_smp1`` to ``clk_ring``, +0.040 ns),
a top path that the top's stage took to its margin. The partition's
``quiesce`` has no hold arc in the partition's view, so the top's sign-off
does not see it; the hierarchy hold check times it flat.

Bad inputs: ``make check-flat-capture-bad`` times the layouts of release
1.0 with their own sign-off parasitics (run 18's) and the check fails with
hold -0.240 ns at the fast corner and -0.085 ns at the slow one, as in run
21; ``make check-shift-ports-bad`` fails on its rewired chain with
-0.353 ns between ``test_clk_fmt`` and ``test_clk_smp0``.
