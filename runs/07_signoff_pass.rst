.. ------------------------------------------------------------
.. 07_signoff_pass.rst   recorded sign-off of both levels
.. ------------------------------------------------------------

======================================
Run 07: recorded sign-off, both levels
======================================

With the bench of commit 4ad876c and the top layout of commit e8a672f,
the sign-off command was run in full with ``--record`` on ``rdc_pair``
(commit 4ad876c, 17 minutes) and then on ``holbeach_rdc`` (commit
4bb2f1c, 19 minutes). Both ended in SIGNOFF PASS, and their figures stand
in ``runs/signoff.csv``. The project's own checks then ran on the same
layouts.

1 Sign-off
==========

The last lines of the two reports were::

    SIGNOFF PASS rdc_pair: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS holbeach_rdc: 30 passed; not applicable: frozen, rebuilt, faults, record

The table gives the main figures of each level.

===============================  ===================  ===================
Figure                           rdc_pair             holbeach_rdc
===============================  ===================  ===================
Setup slack, func, slow          +1.394 ns            +0.750 ns
Hold slack, func, fast           +0.085 ns            +0.105 ns
Setup slack, shift, slow         +10.75 ns            +15.72 ns
Hold slack, shift, fast          +0.090 ns            +0.105 ns
Clock slew, typical              61.7 ps              107.5 ps
IR drop (limit 1.5% each)        0.087%               0.42%
Power, workload                  33.3 mW              158.6 mW
Coverage, lines and branches     95.9%, 94.5%         97.0%, 95.5%
Mutants, all and control         100%, 90%            90%, 90%
Die                              384.48 x 1,523.34    2,570.40 x 1,606.50
Logic cells                      16,296               7,004 (72,188 all)
DRC, LVS                         clean                clean
===============================  ===================  ===================

2 Own checks
============

The table gives the project's own checks on the final layouts.

==========================  =======  ================================================
Check                       Verdict  Figures
==========================  =======  ================================================
Flat timing, func           PASS     setup +0.650 ns slow, hold +0.096 ns fast
Flat timing, shift          PASS     setup +15.38 ns slow, hold +0.026 ns fast
Recovery and removal        PASS     15,155 pins, recovery +1.662 ns, removal +0.298 ns
Skew per domain             PASS     at most 0.510 ns (clk_smp3, slow)
Insertion from the port     PASS     clk_smp 2.316 ns, clk_ring 2.155, clk_fmt 1.445
Reset domains               PASS     15,155 registers on 6 synchronizers
Scan shift                  PASS     all chains of both levels
Four-state reset run        PASS     no unknown control output
Floorplan check             PASS     both levels
==========================  =======  ================================================

Flat timing used the sign-off parasitics of both levels. The margins
that are thinnest are flat shift-mode hold at the fast corner (+0.026 ns)
and the partition's functional hold at the fast corner (+0.085 ns).

3 Not run or open
=================

The top's last global
route ends with 174 tracks of overflow against the adjusted capacity,
which detailed routing resolved with no violation. On bench seeds outside
the twelve listed runs, the check of decided bits against written bits
(at most 1 error per 1,000 bits) failed on 2 of 49 trial seeds of
``stop_restart``; the RTL still matched the model bit for bit there, so
the misses come from the noise of the test channel.
