.. ------------------------------------------------------------
.. 39_release_1_4_fresh_clones.rst   make signoff of tag v1.4, both grades
.. ------------------------------------------------------------

=========================================================================
Run 39: release 1.4 rebuilt from fresh clones
=========================================================================

1 Runs
======

Two fresh clones of tag ``v1.4`` (commit 890b4fd), at
``/work/rel14-grade136-clone`` and ``/work/r14_s160_fresh``, each with its
build folder linked to an empty folder under ``/var/cache``, ran ``make
signoff`` and ``make signoff GRADE=s160`` side by side, with the flow at
its pinned 4 threads and each sign-off run at ``SIGNOFF_JOBS=6``. The
machine also ran other sign-off runs of this release at the same time,
so the times below are long.
===============================  ============================  ===================================================
Step                             136 MHz grade                 160 MHz grade
===============================  ============================  ===================================================
Partition layout and last stage  pass, 57 s and 19 s           pass, 93 s and 35 s
Partition sign-off               FAIL lock, 30 passed          FAIL lock, 29 passed
Top layout and last stage        pass                          pass
Top sign-off                     FAIL lock, levels, 31 passed  FAIL lock, levels, 30 passed
STATUS[3] partition, top         n/a                           FAIL lock, 30 passed / FAIL lock, levels, 31 passed
Own checks, antenna, hand-off    pass                          pass, on the base and the change
Whole run                        14 passed, 2 failed           16 passed, 4 failed
===============================  ============================  ===================================================

Every sign-off failed the same item::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 2 of 10 locked files are missing or changed: signoff/holbeach_rdc_lp.limits.toml, signoff/rdc_pair_lp.limits.toml

and each top failed ``levels`` because its partition's report says FAIL
for that reason. The lock now holds the low-power grade's limits, which
the tag predates; the sign-off command compares the checkout with the
lock as it is today. Main carries both files from commit dbec934, so the
cause is fixed there and the tag stays where it is. Every other check of
every run passed.

2 Comparison
============

All twelve final DEFs are byte for byte those of the working checkout:
``final``, ``eco`` and ``capture`` of both levels of the 136 MHz grade
(pair final 320fff15155e, capture bd0618970750; top final 83300a0f67fb,
capture 4d0d90344fba) and ``final``, ``eco`` and ``status`` of both levels
of the 160 MHz grade. The sign-off figures equal the README's.

============================  ==================  ===================  ===================
Figure                        136 MHz, clone      160 MHz base, clone  160 MHz change, clone
============================  ==================  ===================  ===================
Setup, pair / top             1.332 / 1.044       0.233 / 0.086        0.233 / 0.086
Hold, pair / top              0.099 / 0.034       0.099 / 0.014        0.099 / 0.014
Power, pair / top             34.4 / 161.8 mW     40.3 / 188.4 mW      40.3 / 188.4 mW
Cells after synthesis         17,427 / 7,552      17,422 / 7,576       17,456 / 7,576
============================  ==================  ===================  ===================

The 136 MHz clone's own checks passed as in run 22: flat setup +0.923 ns
and hold +0.040 ns (capture, fast), skew 0.466 ns at ``clk_smp3``,
insertion 2.469 / 2.357 / 1.427 ns, strict antenna 190.0 / 198.6, the
capture check's failure on release 1.0's layouts, and the hand-off views'
check.

The 160 MHz clone's own checks passed on the base and on the change as in
runs 36 and 37: flat setup +0.162 ns and hold +0.074 ns with the kit's
library, strict antenna 174.5 / 199.6, the STATUS[3] stage's bad input,
scan shift on the change, and the hand-off views' check.
