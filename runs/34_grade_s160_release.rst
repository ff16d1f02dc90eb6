.. ------------------------------------------------------------
.. 34_grade_s160_release.rst   the 160 MHz grade: fresh clone, release bars
.. ------------------------------------------------------------

=========================================================================
Run 34: the 160 MHz grade from a fresh clone, and its release bars
=========================================================================

1 Fresh clone
=============

``SIGNOFF_FLAGS=--release make signoff GRADE=s160`` ran in a fresh clone
of commit 7d47ab5 with an empty build folder, beside the locked files.
It rebuilt both levels of the grade from the RTL:

::

    PASS  build-rdc_pair                71 s
    PASS  eco-rdc_pair                  34 s
          eco: after   setup   0.006 ns (func_slow), hold   0.063 ns (shift_fast), every mode at both corners
    FAIL  signoff-rdc_pair_s160       2149 s
          SIGNOFF FAIL rdc_pair_s160 (not signed off): 29 passed; failed: rtl; not applicable: frozen, macros, rebuilt, levels
    PASS  build-holbeach_rdc           102 s
    PASS  eco-holbeach_rdc              50 s
          eco: after   setup   0.001 ns (func_slow), hold   0.015 ns (shift_fast), every mode at both corners

The partition's and the top's final and ECO DEFs, and the partition's
synthesized and final netlists, came out byte for byte equal to those of
the working build that run 32 signed off, and both repair stages printed
run 31's figures. The sign-off of the partition passed every check but
``rtl``::

    FAIL  rtl          4 of 5 items passed, 1825 s
            fail registers: 270 of 1824 registers' next states differ from the RTL: u_station.gen_track[0].commit, ...
            note: 1338 registers of the RTL have no partner: u_trk0.u_asperity.y_line[488], ...
            note: 1338 registers of the final netlist have no partner: u_station.u_loader_sync.stage_q[0][0], ...

In run 32 the same check on the same netlist paired 3,174 registers,
proved all but 101 compare points within a minute of its solver's time
(``&fraig -x -C 3000``) and passed the rest on 64 random runs. In the
fresh clone its first proof ran eight minutes on an input of a few bytes
more, then the check read the RTL a second time in an optimised form
(``read_slang-optimised``, ``-C 5000``), paired only 1,824 registers and
failed on those whose inputs pass through the 1,338 unpaired ones. That
first attempt ran beside CI and the 136 MHz grade's own checks. The
partition's sign-off was run again in the same clone with the machine
otherwise idle and ended the same way (``rtl`` FAIL at 1,599 s, the same
counts). Since the top's ``levels`` check reads the partition's report,
the run was stopped during the top's sign-off, and the own checks of the
fresh clone were not run. The netlists are equal to run 32's, which passed ``rtl`` twice in the
working checkout (section 2). What differs between the checkouts is the
path of each file, which the check writes into its scripts, and its
solver's input came out 60 bytes longer in the clone (69,657 against
69,597 bytes). Why the first proof then ran eight minutes, and why the
second reading pairs fewer registers, was not found; the check's own
code was not read. This stays open: a fresh clone of the release did not
give SIGNOFF PASS for the grade's partition, and no project file works
round it. The 136 MHz grade's fresh clone passed the same check (run 33).
After the release commit, the check alone (``--only rtl``) was run once
more in the working checkout with a longer output folder, and passed in
483 s without the second reading, so the output folder's path is not the
cause.

2 Release bars
==============

In the working checkout, on the layouts of run 31 and 32 (equal to the
fresh clone's), the release bars were run on both configurations, one at
a time:

``signoff run signoff/rdc_pair_s160.toml -j 8 --release`` took 30 minutes
and ended::

    PASS  rtl          6 of 6 items passed, 1097 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rdc_pair_s160: 30 passed; not applicable: frozen, macros, rebuilt, levels

``signoff run signoff/holbeach_rdc_s160.toml -j 8 --release`` took 39
minutes and ended::

    SIGNOFF PASS holbeach_rdc_s160: 32 passed; not applicable: frozen, rebuilt

Every figure lay within 2% of run 32's (record 16 of 16 at each level).

3 Continuous integration
========================

``.ci/run`` on a clean clone of commit 7d47ab5 with an empty home folder
passed 14 of 14 steps in 16 minutes::

    PASS  grade-bench-rdc_pair          232 s
    PASS  grade-bench-holbeach_rdc      254 s
    PASS  grade-place-rdc_pair            9 s
    PASS  grade-early-rdc_pair           25 s
    PASS  sdc-136                         7 s
    PASS  function-rdc_pair             104 s
    PASS  function-holbeach_rdc         234 s
    ci: 14 passed, 0 failed
