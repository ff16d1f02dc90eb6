.. ------------------------------------------------------------
.. 30_release_bars.rst   release bars with the new testbench
.. ------------------------------------------------------------

=====================================================
Run 30: release 1.2 against the sign-off release bars
=====================================================

Both ECO configurations ran whole with ``--release``, one after the
other, on the layouts of release 1.1 and the testbench of run 29, at
commit 896d872: ``signoff run signoff/rdc_pair_eco.toml -j 8 --release``,
then the same for ``holbeach_rdc_eco.toml``. The partition's run wrote its
report to the default folder, so that the top's ``levels`` check read a
partition run on the partition's current GDS.

::

    SIGNOFF PASS rdc_pair_eco: 31 passed; not applicable: macros, rebuilt, levels
    SIGNOFF PASS holbeach_rdc_eco: 33 passed; not applicable: rebuilt

The runs took 28 and 32 minutes. ``record`` passed 16 of 16
items at each level against the rows of run 22, and every figure of both
reports equals run 29's but the wall time of the RTL runs. Nothing is
open: there is no pending list. As in run 23, the kit's extra DRC rules
were not run, which the command notes for a release of over 10,000 cells,
and density was not checked.
