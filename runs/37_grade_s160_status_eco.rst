.. ------------------------------------------------------------
.. 37_grade_s160_status_eco.rst   STATUS[3] as a metal-only change
.. ------------------------------------------------------------

=========================================================================
Run 37: STATUS[3] on the grade's spare cells
=========================================================================

STATUS[3], commit pending, was made as a metal-only change of the 160 MHz
grade's partition base of run 36 (specification section 15.3, interface
section 9.1). The RTL change is one line of the station's read mux
(``eco/status_rtl.patch``), the testbench change adds the checks of design
review SP-1 (``eco/status_tb.patch``), and make applies both to a copy
under ``build/s160/status/src``.

1 Bench on the patched RTL
==========================

The patched bench adds ``status_commit`` (seeds 13 and 14), which reads
STATUS[3] and STATUS[1] in bursts of back-to-back reads around every load
and compares the sequence with a pattern: one COMMIT on every track, a
second COMMIT before the load (merged), a COMMIT landing on the freeze
edge (both bits 1, then a second load), COMMITs refused while a load is
open, a COMMIT during a stop and before the first load after a restart, a
pair reset with the bit set, and the first read after each reset. The
existing checks that read a whole STATUS value now predict bit 3. One
bench race was mended in the patch: the formatter monitor could report
``fmt_valid`` in reset when a run ended on a ``clk_fmt`` edge, since the
park task cleared ``reset_done`` after driving ``rst_n`` low.

Every listed run and ``status_commit`` passed on the patched RTL at the
default periods and at 6.25 ns, and 150 further ``status_commit`` seeds
passed at both. The new test failed on six bad inputs at both periods:

=============================================  ==============================================
Bad input                                      First message
=============================================  ==============================================
Unpatched RTL (bit always 0)                   STATUS[3] and STATUS[1] after a COMMIT read
                                               IFIIIIIIIIII, expected P+F+I+
Bit reads the frozen flag                      from the first frame after reset read B
Pair reset clears the bit                      in the pair reset read I, expected P
A refused COMMIT sets the bit                  around a refused COMMIT read PPPPFIIIIII
The freeze wins over a COMMIT on its edge      after a COMMIT on the freeze edge read FIIII
Chip reset leaves the bit                      from the first frame after a reset with a
                                               COMMIT pending read PI
=============================================  ==============================================

The last one is caught about half of the tries at 6.25 ns and every time
at the default periods, since only pair 0 can be read before the first
load after a chip reset. A COMMIT refused while the bit is already 1 was
not tried.

2 The change
============

``make status-pair GRADE=s160`` ran ``flow/rdc_pair/status_eco.tcl`` on
the partition's last repair stage database::

    status eco: read mux bit 3 enters u_station.ring_out\[3\]$_DFF_PN0_ from net u_station._0236_
    status eco: select     spare_07_mux2         101.6 um from the reply register
    status eco: reply      spare_09_or2          112.8 um from the reply register
    status eco: 14 spare cells used, 35 nets to route again, no cell added, moved or resized
    check: router rule violations           0
    check: antenna violations               0

It took the MUX2, both NOR2, both NAND2, the OR2, the AND2 and an
inverter of group 07 and both NOR2, both NAND2, the AND2 and the OR2 of
group 09, the two groups nearest the reply register. Its first run
stopped at the search for the reply register, whose name holds escaped
brackets in the database; the search now compares names without the
escapes.

=============================================  ==============  ==============
Figure                                         Before          After
=============================================  ==============  ==============
Cells added, removed, resized, moved           n/a             0, 0, 0, 0
Nets rerouted (sign-off's count)               n/a             36
Worst setup, every mode and corner, flow       +0.052 ns       +0.052 ns
Worst hold, every mode and corner, flow        +0.039 ns       +0.039 ns
Reply register D, setup, flow                  +11.349 ns      +11.174 ns
Reply register D, hold, flow                   +0.296 ns       +0.240 ns
Setup, sign-off                                +0.233 ns       +0.233 ns
Hold, sign-off                                 +0.099 ns       +0.099 ns
=============================================  ==============  ==============

The flow's figures use the kit's library; the sign-off's, the platform's.
The bad input, ``make status-eco-bad``, runs the stage with a reach of
10 um and stops::

    status eco: no spare sg13g2_mux2_1 within 10 um of u_station.ring_out\[3\]$_DFF_PN0_, so the change cannot be made in metal

3 Own checks on the change
==========================

``make own-checks GRADE=s160 CHANGE=status`` reads the change's partition
netlist (``9_status``), its views and the sign-off parasitics of both
change configurations (run 38); the top's layout is the base's. Scan
shift and the strict antenna deck ran on the change's netlists and GDS::

    reset domains: PASS  15259 registers, each on one synchronizer of its own clock (6 synchronizers, 8 SRAMs left out)
    hierarchy hold: PASS  flat hold met, and no more than 0.15 ns below the views at any partition pin
    shift ports: PASS  no shift path runs between two clock ports' trees
    scan shift rdc_pair: PASS  5 chains  3179 flops  1572 shift cycles  0 reset sources toggled
    scan shift holbeach_rdc: PASS  6 chains  15259 flops  6336 shift cycles  10 reset sources toggled
    antenna rdc_pair: PASS  no net over the limits, 8 listed, worst metal ratio 174.5 (u_trk0.u_interp.coef_c[0])
    antenna holbeach_rdc: PASS  no net over the limits, 208 listed, worst metal ratio 199.6 (_0916_)

=====================================  =====================  =====================
Flat figure across the changed         Kit's library          Sign-off's library
partition (ns)
=====================================  =====================  =====================
Setup, func, slow                      +0.162 (base +0.162)   +0.414 (base +0.414)
Hold, func and capture, fast           +0.075 (base +0.074)   +0.109 (base +0.108)
Hold on shift paths, fast              +0.117 (base +0.113)   +0.142 (base +0.142)
Recovery / removal                     +0.416 / +0.231        +0.513 / +0.252
Skew, worst domain                     0.441 (clk_smp3 slow)
Insertion, sample / ring / fmt         2.574 / 2.497 / 1.406
=====================================  =====================  =====================

The change moved no flat figure by more than 0.01 ns. The four-state
reset run reads the checkout's RTL and was not repeated on the patched
copy; the patched RTL's bench runs include a read in the first frame
after each reset.

The hand-off (``make handoff GRADE=s160``) is written from the change, and
``make check-views GRADE=s160`` passed: 426 pins in the LEF and the DEF,
411 ports within tolerance against flat timing (ideal inputs, the
largest differences 0.017 ns in setup at ``ring_out[5]`` and 0.014 ns in
hold at ``afe_sample0[8]``, both slow).
