.. ------------------------------------------------------------
.. 15_closure_signoff.rst   whole sign-off runs after the closure work
.. ------------------------------------------------------------

==========================================
Run 15: whole sign-off runs after closure
==========================================

After the changes of runs 09 to 14, both levels were built again from an
empty build folder (partition at commit ada73a8, top at commit 9ea37f6)
and the sign-off command was run in full with ``--record`` on each, the
partition at commit 993078b and the top at commit 9ea37f6. The project's
own checks then ran on the same layouts. Each level's ECO stage ran once
on its routed database, found no violation and left it unchanged::

    eco: nothing repaired, no cell or wire changed: build/rdc_pair/eco/rdc_pair.def is final/rdc_pair.def unchanged
    eco: nothing repaired, no cell or wire changed: build/holbeach_rdc/eco/holbeach_rdc.def is final/holbeach_rdc.def unchanged

1 Sign-off
==========

The last lines of the two reports were::

    SIGNOFF OPEN rdc_pair (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF FAIL holbeach_rdc (not signed off): 26 passed; failed: levels; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, record

Every open item follows from ``stop_restart`` seed 32, which fails its
bit-error bound (run 09) and stands in ``signoff/pending``. The bench
check fails on that run, gatesim on the same run on the netlists, and
coverage and mutants cannot be measured, since both need every run to
pass. The top's ``levels`` item failed because it read the partition's
first run of this build, whose report said FAIL before the coverage rows
were added to the pending list; the partition's second run above says
OPEN. The release run (run 16) repeats both levels in order.

The table gives the main figures of each level, with run 07 for
comparison.

===============================  ==============  ==============  ==============  ==============
Figure                           Pair, run 07    Pair, run 15    Top, run 07     Top, run 15
===============================  ==============  ==============  ==============  ==============
Setup slack, func, slow          +1.394 ns       +1.394 ns       +0.750 ns       +0.527 ns
Hold slack, func, fast           +0.085 ns       +0.085 ns       +0.105 ns       +0.111 ns
Setup slack, shift, slow         +10.75 ns       +10.75 ns       +15.72 ns       +14.74 ns
Hold slack, shift, fast          +0.090 ns       +0.090 ns       +0.105 ns       +0.012 ns
Clock slew, typical              61.7 ps         61.7 ps         107.5 ps        123.1 ps
IR drop (limit 1.5% each)        0.087%          0.087%          0.42%           0.52%
Power, workload                  33.3 mW         33.3 mW         158.6 mW        157.5 mW
Die (um2), goal of the lock      585,694         585,694         4,129,348       4,129,348
Router violations, DRC, LVS      0, clean        0, clean        0, clean        0, clean
Faults caught                    none listed     4 of 4          none listed     9 of 9
===============================  ==============  ==============  ==============  ==============

The partition's layout did not change. The top's shift hold at the fast
corner fell to +0.012 ns, on the path from the input ``afe_sample1[0]``
to the pin of ``u_pair1``, whose hold the partition's new views, written from
each corner's own parasitics, now judge. At the slow corner the hold
required at ``afe_sample[0]`` rose by 41 ps with them. The top's setup is set by the
formatter port's read pointer path, as in run 11.

2 Own checks
============

The project's own checks ran on the same layouts, with the sign-off
command's parasitics of both levels.

==========================  =======  ===========================================================
Check                       Verdict  Figures
==========================  =======  ===========================================================
Reset domains               PASS     15,155 registers, each on one synchronizer of its own clock
Flat timing, func           PASS     setup +0.336 ns (slow), hold +0.094 ns (fast)
Flat timing, shift          PASS     setup +14.33 ns, hold +0.109 ns (fast) on the chains' paths
Recovery, removal, flat     PASS     +0.989 ns and +0.264 ns on 15,155 reset pins
Flat clocks                 PASS     skew 0.533 ns worst (clk_smp3, slow), insertion 2.586 ns
Hierarchy hold              PASS     flat at most 0.139 ns below the views, 0.15 ns allowed
Scan shift                  PASS     6 chains, 15,155 flops, 10 reset sources toggled
Four-state reset run        PASS     control outputs known for 200 ``clk_ring`` cycles
Floorplan                   PASS     22 of 22 items at the top
Strict antenna deck         PASS     no marker, worst ratio 160.2 (pair) and 198.1 (top)
==========================  =======  ===========================================================

The first flat run failed in shift mode at -0.004 ns, on the data pin of
a synchronizer's first stage inside ``u_pair3``. As run 13 explains, that
pin is not used while the chains shift, and flat timing now judges it
apart; it is listed in the report and in doc/integration.rst.

3 Not run
=========

DRC density was not checked (the configuration sets no density deck),
and the sign-off command's own proof left 98 of 9,542 compare points of
the partition to 20,000 random cycles. ``signoff run --release`` was not
run, since items stand open and the release bars allow none.
