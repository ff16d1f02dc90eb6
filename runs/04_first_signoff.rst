.. ------------------------------------------------------------
.. 04_first_signoff.rst   first whole sign-off of both levels
.. ------------------------------------------------------------

=====================================
Run 04: first whole sign-off
=====================================

Both levels were rebuilt at FIR_TAPS 6 and the sign-off command was run in
full, first on ``rdc_pair`` (commit f88fc73, 19 minutes with ``-j 8``) and
then on ``holbeach_rdc`` (commit 94f2cad, 25 minutes).

1 rdc_pair
==========

Every check passed except ``record``, which fails until
``runs/signoff.csv`` holds a row for the level.

The table gives the main figures of the partition.

=======================  ======================
Figure                   Value
=======================  ======================
Die                      384.48 x 1,523.34 um
Utilization              60.8%
Setup slack, slow        +1.394 ns
Hold slack, fast         +0.085 ns
Clock skew / slew        0.152 ns / 61.7 ps
Power (workload)         33.3 mW
IR drop                  0.087%
Coverage                 95.9% lines, 94.5% branches
Mutants                  100% all, 85% control
DRC, LVS                 clean
=======================  ======================

2 holbeach_rdc
==============

Twenty-six checks passed, DRC and LVS among them. The failures were these.

==========  ===================================================================
Check       Report line and cause
==========  ===================================================================
mutants     23 of 30 caught (76.7%, at least 85): registers never reset, the
            marks' busy flag and ``quiesce_done`` were not observed by the bench
equiv, rtl  20 macro inputs differ: ``u_pair*/scan_in``, tied low in the RTL and
            joined to the chains in the layout
levels      the partition's report says FAIL (its ``record`` item)
record      no row in ``runs/signoff.csv``
==========  ===================================================================

Setup slack was +0.719 ns at the slow corner and hold +0.115 ns at the fast
corner, IR drop 0.42% against the top's share of 1.5%, and power 157.7 mW,
of which the SRAMs take 133.6 mW.

3 Fixes that followed
=====================

The partitions' scan inputs are held at 0 with ``scan_en`` in the proofs
(run 06), the mutant survivors get directed checks in the bench, and both
levels get a recorded run once the rest passes.
