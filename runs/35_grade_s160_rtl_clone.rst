.. ------------------------------------------------------------
.. 35_grade_s160_rtl_clone.rst   the partition's rtl check in fresh clones
.. ------------------------------------------------------------

=========================================================================
Run 35: the grade's ``rtl`` check in fresh clones
=========================================================================

In run 34 the sign-off command's ``rtl`` check failed the 160 MHz grade's
partition twice in a fresh clone, on a netlist that it passed in the
working checkout. Here the check alone (``signoff run
signoff/rdc_pair_s160.toml --only rtl`` with its own ``--out``) was run on
release 1.3's partition (commit e7b2e75) in two fresh clones, each built
with ``make synth-pair route-pair eco-pair gds-pair GRADE=s160``: one at
``/work/frsh``, as long as the working checkout's path, and one at a path
of 88 characters. Both rebuilt the partition with the same figures as
run 31 (``eco: after setup 0.006 ns, hold 0.063 ns``).

1 Runs
======

Each run's folder held the check's reading scripts, its solver input
(``abc.aig``), the solver's log and ``points.txt``.

=====================  ============================  =========  =========  ======================
Clone                  Environment or output folder  Result     Time       Solver input (bytes)
=====================  ============================  =========  =========  ======================
same length            as the working checkout       PASS       413 s      69,597
88 characters          as the working checkout       PASS       421 s      69,597
same length            ``GRADE=s160`` exported       PASS       452 s      69,597
88 characters          ``GRADE=s160``, ``-j 8``      PASS       446 s      69,597
same length            run 34's output folder        PASS       404 s      69,597
88 characters          a sibling of that folder      PASS       406 s      69,597
same length            ``TERM`` unset                FAIL       960 s      69,657
88 characters          ``TERM`` unset, TMPDIR=/tmp   PASS       455 s      69,657, then 69,597
=====================  ============================  =========  =========  ======================

The path of the checkout and of the output folder made no difference.
With ``TERM`` unset and ``TMPDIR`` unset, the check wrote the 60-byte
longer solver input of run 34, its first proof (``&fraig -x -C 3000``)
wrote no log and was ended, the check read the RTL a second time in an
optimised form, and it failed exactly as in run 34::

    FAIL  rtl          4 of 5 items passed, 960 s
            fail registers: 270 of 1824 registers' next states differ from the RTL: u_station.gen_track[0].commit, ...
            note: 1338 registers of the RTL have no partner: u_trk0.u_asperity.y_line[488], ...

With ``TERM`` unset and ``TMPDIR=/tmp`` the first attempt stalled the
same way, but a second one wrote the usual input and passed. The
machine's notes say that the solver hangs where ``TERM`` is unset or dumb
and ``TMPDIR`` is long. The working checkout's runs had ``TERM=xterm``.
Run 34's record does not say how its environment was set; its failure,
its solver input of 69,657 bytes and its counts are those of the run
without ``TERM``, and none of the runs with ``TERM`` set failed.

2 Fix
=====

The cause is the environment that the command's solver runs in, not the
design or the netlist. ``scripts/signoff.sh``, which ``make signoff``
runs, now sets ``TERM=xterm`` and ``TMPDIR=/tmp``, as ``.ci/run`` already
did. No sign-off setting was changed: the proof took about one minute of
its time-out wherever ``TERM`` was set, so ``patience`` was not needed.
No release run fails with the fix, so no pending row stands. The
command's result depends on ``TERM`` and ``TMPDIR``, which the README
says.

3 Not checked
=============

The solver's own code was not read, so why ``TERM`` changes its input
was not found. A whole ``make signoff GRADE=s160`` from a fresh clone
with the fix was not run in this session.
