.. ------------------------------------------------------------
.. 40_status_bench.rst   STATUS[3] bench mended, release bars again
.. ------------------------------------------------------------

=========================================================================
Run 40: the STATUS[3] bench after a chip reset and a refused COMMIT
=========================================================================

1 What was missing
==================

The ``status_commit`` test of release 1.4 (``eco/status_tb.patch``)
caught a station whose chip reset leaves the commit request set in 41 of
80 resets (seeds 101 to 140), since the first read after the reset fell
before or after the first load by chance. It did not try a COMMIT that
is refused while a load is open and the bit is already 1.

2 The test now
==============

The test parks all four pairs, commits every track and reads each
STATUS back as 0x08 before it asserts ``rst_n``. It drops the stop
requests while ``rst_n`` is low and releases it 5 ns, an eighth of the
ring period, before a rising ``clk_ring`` edge, so that ``u_pair0``'s
first load is requested after the first frame. That frame must be
served, ``u_pair0``'s read in it must be exactly 0x00, and every other
track is read at its pair's first frame and must show bit 3 clear. The
frame goes in turn to track 0, track 1 and one track of each other pair,
five resets a seed. A guard fails the test where the clock periods would
let ``u_pair0``'s load come first. Interface section 9.1 now says that
only ``u_pair0``'s station can be reached before its first load, and that
the other pairs read 0 at their first frame in any case.

The refused COMMIT is tried after a COMMIT and a second COMMIT on the
freeze edge: a third COMMIT comes back with err = 1 and 20 reads follow,
expected ``P+F+I+`` (pending, frozen, idle). Passing runs read
``PPPFIII``.

The mutants were made as patches of the patched station in a copy and
are not part of the repository, as in run 37.

=================================  =========================  ==========================
Mutant of the station              Release 1.4's test         This test
=================================  =========================  ==========================
Chip reset keeps the request       41 of 80 resets            80 of 80 runs, 4 errors each
Refused COMMIT clears the request  passes                     20 of 20 runs, 16 errors
Refused COMMIT sets the request    caught                     caught, 16 errors
=================================  =========================  ==========================

The unchanged station passed 80 of 80 extra runs (seeds 101 to 140, at
6.25 ns and at 7.35 ns). The four-state reset run on the patched copy
(``make xreset-status GRADE=s160``) passed: control outputs known for
200 ``clk_ring`` cycles after reset, ``fmt_valid`` in 504 ``clk_fmt``
cycles with known data; that bench runs the 136 MHz periods only.

3 Release bars
==============

``signoff run signoff/rdc_pair_s160_status.toml --release -j 4`` at
commit 53d229e, with the patched copy made again by ``make status-source
GRADE=s160``::

    PASS  bench        15 of 15 items passed, 1884 s
    PASS  faults       4 of 4 items passed, 1503 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rdc_pair_s160_status: 31 passed; not applicable: macros, rebuilt, levels

The figures are those of run 38 (setup +0.233 ns, hold +0.099 ns, power
40.3 mW, 17,456 cells). The top's run follows in section 4.

4 Top
=====

``signoff run signoff/holbeach_rdc_s160_status.toml --release -j 4`` at
commit 804242e, after the partition's run::

    PASS  frozen       4 of 4 items passed, 55 s
    PASS  bench        19 of 19 items passed, 1375 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       9 of 9 items passed, 1525 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS holbeach_rdc_s160_status: 33 passed; not applicable: rebuilt

Its figures are those of run 38: setup +0.086 ns, hold +0.014 ns, power
188.4 mW.
