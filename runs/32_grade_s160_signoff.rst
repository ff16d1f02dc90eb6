.. ------------------------------------------------------------
.. 32_grade_s160_signoff.rst   the 160 MHz grade signed off
.. ------------------------------------------------------------

=====================================================================
Run 32: the 160 MHz grade signed off, own checks with both libraries
=====================================================================

This run signed off the 160 MHz grade's final layouts of run 31 whole,
with ``--record``, one level at a time, and ran the project's own checks
on the same layouts with the sign-off command's parasitics. The partition
ran at commit 3fc4b11 and the top at 27c605a; the files that the sign-off
command reads (configurations, locked limits, design files, constraints,
RTL, model, testbench, fault patches and the layouts) are the same at both
and at the release commit. The own checks ran with the scripts of commit
382c20a.

1 Sign-off
==========

``signoff run signoff/rdc_pair_s160.toml -j 8 --record`` took 26 minutes
and ended::

    SIGNOFF PASS rdc_pair_s160: 29 passed; not applicable: frozen, macros, rebuilt, levels, record

``signoff run signoff/holbeach_rdc_s160.toml -j 8 --record`` took 43
minutes and ended::

    SIGNOFF PASS holbeach_rdc_s160: 31 passed; not applicable: frozen, rebuilt, record

The record check wrote 14 figures of each level to ``runs/signoff.csv``
(commit 929d26d), beside the 136 MHz grade's rows. The lock check passed
at both levels (``0 of 8 locked files are missing or changed``). The
figures, from each run's ``report.json``:

=======================================  ======================  ======================
Figure                                   rdc_pair_s160           holbeach_rdc_s160
=======================================  ======================  ======================
Period of the sample clocks              6.25 ns                 6.25 ns
Setup, func, slow / typical / fast       +0.158 / +0.572 /       +0.051 / +1.120 /
                                         +0.803 ns               +1.717 ns
Hold, func, fast / slow                  +0.097 / +0.327 ns      +0.119 / +0.280 ns
Hold, shift, fast / slow                 +0.121 / +0.350 ns      +0.119 / +0.280 ns
Hold, capture, fast / slow               +0.097 / +0.327 ns      +0.119 / +0.280 ns
Clock skew, latency (sign-off's)         0.069 ns, 1.286 ns      1.103 ns, 2.196 ns
Static IR drop                           0.115% (1.38 mV)        0.61% (7.30 mV)
Power, workload at 160 MHz               40.62 mW                189.02 mW
Cells after synthesis, placed            17,422, 19,595          7,576, 15,205
Utilization                              62.3%                   82.6% (of the core)
Coverage, lines and branches             96.1%, 95.2%            97.2%, 95.9%
Mutants, all and control                 100%, 100%              93.3%, 95.0%
Listed runs, RTL / gates                 16 of 16 / 24 of 24     20 of 20 / 24 of 24
Deliberate faults                        4 of 4                  9 of 9
Timed endpoints, exceptions              22,366, 16              19,916, 24
=======================================  ======================  ======================

The top's mutant survivors are 10, 16 and 99, as in the 136 MHz grade,
proved equivalent on their units in run 28. The partition's equivalence
and RTL checks passed with 101 of 9,566 compare points resting on 20,000
random cycles, as the command notes. The top's skew figure of the sign-off
command spans all of its registers and macro pins; the project's flat
clock report (section 2) gives the skew within each domain.

The top was timed against the partition's views, whose slow view carries
a ``clk_smp`` minimum period of 6.097 ns (6.25 ns less the partition's
slack in its own view's timing), so the period check at the partition
pins passed with 0.153 ns to spare (design review S160-2). The flow's
closing slack of the partition with the kit's library was +0.006 ns
(run 31).

2 Own checks
============

``make own-checks GRADE=s160``, ``make scan-shift-pair scan-shift-top
xreset check-floorplan GRADE=s160`` and ``make antenna handoff
check-views GRADE=s160`` on the same layouts:

=============================  =======  =============================================================
Check                          Verdict  Figures
=============================  =======  =============================================================
Reset domains                  PASS     15,187 registers, each on one synchronizer of its own clock
Flat timing, kit's library     PASS     func setup +0.247 ns slow, hold +0.100 ns fast; capture hold
                                        +0.097 ns fast, +0.268 ns slow; shift paths +0.100 ns;
                                        recovery +0.434 ns, removal +0.261 ns on 15,187 pins
Flat timing, sign-off library  PASS     func setup +0.500 ns slow, hold +0.119 ns fast; capture hold
                                        +0.119 ns fast, +0.280 ns slow; shift paths +0.100 ns;
                                        recovery +0.554 ns, removal +0.274 ns
Flat clocks                    PASS     skew 0.455 ns worst (``clk_smp2``, slow); insertion 2.352
                                        (``clk_smp3``), 2.148 (``clk_ring``), 1.353 ns (``clk_fmt``)
Hierarchy hold                 PASS     views within 0.014 ns of flat at the partition pins, flat
                                        hold at the pins +0.219 ns; see section 3
Shift between ports            PASS     no shift path between two clock ports' trees, 30,963
                                        endpoints
Scan shift                     PASS     partition 5 chains, 3,163 flops; top 6 chains, 15,187 flops,
                                        10 reset sources toggled
Four-state reset run           PASS     control outputs known after reset
Floorplan                      PASS     17 and 22 items; partition 60.1% placed (band 55 to 61%),
                                        top channels 39.84 um
Strict antenna deck            PASS     no net over the limits; worst metal ratio 146.8 (partition),
                                        179.3 (top), against 200
Hand-off and views             PASS     both folders with their manifests (stages ``7_eco``, ``8_gds``,
                                        ``8_views_*``); LEF and DEF agree (426 pins); SDC clocks
                                        complete; 411 ports within the tolerance at slow and fast,
                                        largest differences 0.025 ns setup and 0.018 ns hold
                                        (``scan_out[1]``)
=============================  =======  =============================================================

Utilization of the final layouts, from the flat check: partition 62.3%
(351,986 um2 of cells in 565,402 um2 of core), top 28.3% of the core
that the partitions and SRAMs leave free.

Both cell library revisions meet at every flat figure. With the sign-off
command's library (revision 0.1.3) setup reads 0.253 ns better, and hold
0.012 to 0.022 ns better in func and capture and the same on the shift
paths (+0.100 ns), than with the kit's (0.1.4).

On release 1.1's layouts (the 136 MHz grade), ``make check-flat-timing
FLAT_LIBRARY=signoff`` gave func setup +1.044 ns and hold +0.111 ns,
capture hold +0.063 ns fast and +0.224 ns slow, shift paths +0.111 ns,
recovery +1.310 ns and removal +0.230 ns, against +0.923, +0.094, +0.040,
+0.212 and +0.094 ns with the kit's library (run 22). No hold figure is
negative with either library, so the comparison leaves no finding for the
136 MHz grade.

3 The hierarchy hold check
==========================

The first run of ``check-hierarchy-hold`` on the grade failed in shift
mode at 14 partition outputs of ``u_pair3`` and ``scan_out[3]`` of three
partitions::

    FAIL  shift u_pair3/ring_out[8]: flat hold 0.157 ns below the views, more than the 0.150 ns margin

Both timings of that path were read in full. The data arrived at the
port ``ring_out[8]`` at 1.461 ns with the views and at 1.452 ns flat, so
the views were 9 ps off; the required time was 0.582 ns with the views
and 0.730 ns flat. The port's output delay counts from the register
nearest the mean arrival of the test clock, and the views' timing sees
only the top's registers (``u_wbus_rank1_c2.q[13]``, 0.532 ns), while flat
timing sees the partitions' too (``u_pair0/u_trk1.u_packer.bits[10]``,
0.680 ns). The check had compared slack, so it had measured the
difference of the two references. The check now takes that difference
out where a path starts or ends at a port of the top: the arrival at the
start, or the required time at the end, is compared apart (commit
382c20a). Flat hold itself is still judged as timed.

With the change the views read hold at most 0.014 ns better than flat on
the grade's layouts (func and shift, ``u_pair0/trk0_word[14]``) and
0.007 ns on release 1.1's layouts (``u_pair2/trk0_word[13]``), each with
62 path ends corrected. The figure of up to 0.137 to 0.139 ns at the
sample inputs of runs 13 to 22 was the same difference of references.

The check's bad input, ``tests/cases/hold_pair_capture_late.tcl``, slowed
only the root of ``u_pair0``'s ``clk_smp`` tree six times. On the grade
that root is an inverter of about 0.03 ns, and the check with the
correction passed the case. The case now slows every cell of the tree
ahead of the clock gates three times, and the check fails on it::

    FAIL  shift u_pair0/afe_sample[0]: flat hold 0.318 ns below the views, more than the 0.150 ns margin
    FAIL  shift: scan chain hold -0.534 ns
    hierarchy hold: FAIL
