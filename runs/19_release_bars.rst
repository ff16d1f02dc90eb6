.. ------------------------------------------------------------
.. 19_release_bars.rst   sign-off under the release bars
.. ------------------------------------------------------------

====================================
Run 19: sign-off under release bars
====================================

After run 18 had written its figures to ``runs/signoff.csv``, the
sign-off command ran once more on each level with ``--release``, on the
same layouts and the files of commit 4e7eaf4, the partition first. The
release bars allow no open item, and the ``record`` check holds the main
figures to those recorded in run 18. The command does not take
``--release`` and ``--record`` in one run, so the record was written in
run 18::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The last lines of the two reports were::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rdc_pair: 30 passed; not applicable: frozen, macros, rebuilt, levels
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS holbeach_rdc: 32 passed; not applicable: frozen, rebuilt

The figures equal those of run 18, since the layouts and the testbench
are the same. The partition's run took 32 minutes and the top's 29, at 8 threads each.
