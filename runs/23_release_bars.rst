.. ------------------------------------------------------------
.. 23_release_bars.rst   release bars of the capture ECO configurations
.. ------------------------------------------------------------

======================================================
Run 23: release 1.1 against the sign-off release bars
======================================================

Both ECO configurations ran whole with ``--release``, one after the
other, on the layouts of run 22, at commit 65442aa:
``signoff run signoff/rdc_pair_eco.toml -j 8 --release``, then the same
for ``holbeach_rdc_eco.toml``. The partition's run wrote its report to the
default folder, so that the top's ``levels`` check read a partition run on
the partition's current GDS.

::

    SIGNOFF PASS rdc_pair_eco: 31 passed; not applicable: macros, rebuilt, levels
    SIGNOFF PASS holbeach_rdc_eco: 33 passed; not applicable: rebuilt

The runs took 32 and 30 minutes. Beside the checks of run 22, ``record``
passed at both levels (16 of 16 items), holding the main figures within 2%
of the rows that run 22 wrote into ``runs/signoff.csv``, and ``frozen``
and the goals passed again. Nothing is open: there is no pending list.

A first ``--release`` run of the partition was stopped after ten minutes.
While it ran, ``make handoff`` rebuilt both levels from the clock tree
stage on: an edit of a comment in the capture constraints, made with a
command that also rewrote every script in ``flow/checks/``, had renewed
the date of the clock report script, which the clock tree stage depends
on, with its content unchanged. The rebuilt
DEFs were byte for byte those of run 22, and the GDS files differed in
their header date alone; the partition's run was started again so that
its report names the GDS that the top merges.
