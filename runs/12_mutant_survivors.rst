.. ------------------------------------------------------------
.. 12_mutant_survivors.rst   surviving mutants of both levels
.. ------------------------------------------------------------

============================
Run 12: surviving mutants
============================

The mutant check of the last recorded sign-off (run 07) left survivors at
both levels. It was run again alone, ``--only mutants``, with the bench of
commit d46593d, to list them. Each survivor was then simulated by hand in
a copy of the RTL with the one change applied, and either given a test or
argued in doc/design_review.rst, section 2.

1 Survivors
===========

The top kept 2 of its 30 mutants over all modules and 2 of its 20 control
mutants, and the partition 2 of its 20 control mutants. The sign-off
report named them as follows.

==============  =======================  ====  ================================================
Mutant          Module                   Line  Change
==============  =======================  ====  ================================================
top 10          ``rdc_buffer_rd``        68    ``wr_bin_q`` of ``u_buffer5`` loses its reset
top 16          ``rdc_sync``             18    last stage of a pointer synchronizer loses its reset
top 90          ``rdc_config_loader``    97    ``~quiesce`` stuck at 1 in ``want_commit``
top 99          ``rdc_timing``           57    ``valid_1`` loses its reset
pair 91         ``rdc_config_loader``    186   ``~gate_enable`` inverted in ``done_seen_q``
pair 100        ``rdc_config_loader``    153   ``quiesce`` inverted in ``gate_enable | quiesce``
==============  =======================  ====  ================================================

2 Tests and arguments
=====================

Mutant 90 starts a configuration load while the stop controller holds
``quiesce``. The run ``dr6_restart_config`` now times a COMMIT of each
track to reach its station 0.5 to 8 ns after ``quiesce`` is registered,
then reads STATUS and writes a value the station already holds. With the
mutant in ``u_pair0.u_trk1_loader`` the run stopped with::

    track 1: frame 2 after a COMMIT under quiesce came back 1b0, the station was frozen

and the clean RTL passed on seeds 11 to 81. Mutants 10, 16 and 99 lose a
reset on a register that loads a reset value at every clock edge in
reset, or whose old value reaches only registers held in the same reset.
They are argued equivalent in the review table, with the reasoning per
mutant. The sign-off command's own proof had not decided them within its
time, so these rest on the argument, not on a proof.

Mutants 91 and 100 change the loader only when a stop takes effect in
the cycle of a marked word's end or of a COMMIT load's completion. The
``dr6_restart_config`` run now lines those cycles up from the reference
model. It predicts the marked sample from the COMMIT frame's ring edge
(checked against LOAD_SAMPLE at every ordinary mark), finds the marked
bit in a copy of the aligned model, and raises ``fmt_stop_req`` only when
the stop will take effect on the word whose last bit is marked, or in the
cycle after a COMMIT load ends with the packer at a word boundary. A try
counts only when the words delivered at the stop confirm the case, and
the run fails if neither case is met within its tries. With mutant 91 in
``u_pair0.u_trk1_loader`` the LOAD registers read 0 after the restart,
and with mutant 100 STATUS reads 05 instead of 01 once the track has
stopped. Both failed on 12 of 12 seeds, and the clean RTL passed on the
same seeds.

3 Results
=========

The table gives the check's figures before and after the bench changes,
from ``--only mutants`` runs at each level. The partition's last figures
come from a copy of its configuration without ``stop_restart`` seed 32,
since with that run listed the check stops before it tries a mutant
(section 4).

=====================  ============  ============  ============  ============
Figure                 Top before    Top after     Pair before   Pair after
=====================  ============  ============  ============  ============
All modules, caught    28 of 30      28 of 30      30 of 30      30 of 30
Control, caught        18 of 20      19 of 20      18 of 20      20 of 20
Bars                   26 and 14     26 and 14     26 and 14     26 and 14
=====================  ============  ============  ============  ============

Coverage was unchanged at both levels after the first change (top 97.0%
of lines and 95.5% of branches, partition 95.9% and 94.5%), and the
mutant draw stayed the same. The top's check was not run again after the
second change.

4 Open
======

Since run 09 lists ``stop_restart`` seed 32, which fails, the sign-off
command can no longer judge mutants or coverage at either level: both
need every run to pass with no mutant on. The figures above come from
runs without that seed. The three equivalent mutants of the top rest on
the argument in the review table, not on a proof.
