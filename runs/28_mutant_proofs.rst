.. ------------------------------------------------------------
.. 28_mutant_proofs.rst   proofs of the top's three surviving mutants
.. ------------------------------------------------------------

===========================================
Run 28: proofs of the surviving top mutants
===========================================

Top mutants 10, 16 and 99 survive the sign-off mutant check (runs 12 and
18) and were argued equivalent in doc/design_review.rst, section 2, without
a proof. Run 28 proves each of them with the equivalence checker, the
mutated RTL against the original, on the smallest unit that holds the
mutant. ``make mutant-proofs mutant-proof-bad`` at commit db385f9 passed
all four targets in 14 s on 4 threads::

    mutant top10: PASS  equivalent to the original
    mutant top16: PASS  equivalent to the original
    mutant top99: PASS  equivalent to the original
    mutant-proof-bad: PASS  the proof failed as expected

1 Set-up
========

Each patch under ``tests/mutants/`` is applied to a copy of the RTL in
``build/mutants/NAME/rtl``. It makes the sign-off command's change, in
which the register loses its asynchronous reset and loads its data input at
every edge, also in reset. The patches edit modules, but each unit holds
one instance, so exactly one register changes in each proof, as in the
sign-off's mutant. Mutant 16 needs a parameter ``LAST_RESET`` of
``rdc_sync``, set to 0 only on ``u_wr_ptr_sync`` of the read side, which
takes the last stage from a register without reset. The units are listed
below.

=======  ======================================  =======================  =====================================================
Mutant   Patch                                   Unit                     Contents
=======  ======================================  =======================  =====================================================
top 10   ``top10_wr_bin_q_no_reset.patch``       ``proof_read_stop``      ``u_fmt_sync``, read side of track 5, stop controller
top 16   ``top16_wr_ptr_sync_no_reset.patch``    ``proof_read_side``      ``u_fmt_sync``, one read side
top 99   ``top99_valid_1_no_reset.patch``        ``rdc_timing``           the timing loop of one track
top 90   ``top90_commit_under_quiesce.patch``    ``rdc_config_loader``    one track loader, the bad input
=======  ======================================  =======================  =====================================================

The original is read as a word-level reference. Synthesis reads the mutant
into generic one-bit gates and stops right after the words are split into
bits. A first check proves these gates equal to the mutant's own RTL
register by register, so that the proof compares the mutant as written.
The proof itself claims that every power-up of the mutant acts as a run of
the original. Both designs start with ``rst_n`` low for one tick of the
unit's clock, ``rst_n`` is free from then on, and every output is compared
in every frame after that tick. Where a clock edge meets the end of a
clear, both outcomes are tried.

2 Assumptions
=============

Every input of a unit is free in every frame, so a unit proof covers
whatever the rest of the chip can drive. For mutants 10 and 16 this takes
in the write pointer and ``closed`` from the ``clk_smp`` side, the read
data of the SRAM and ``issue``, with ``clear`` for mutant 16 and the status
of the other seven tracks for mutant 10. For mutant 99 it takes in the gain
output, the settings and the reset ``rst_smp_n`` of the partition.

Each unit has one clock, which the checker takes as a free input, so its
edges come in any frame or in none. That covers the gated track clock of
mutant 99 with the gate open or closed at any time. Other clocks enter
only through free inputs that may change in any frame, which covers every
frequency and phase of ``clk_smp`` k against ``clk_fmt``.

The units of mutants 10 and 16 hold the formatter's reset synchronizer, a
two-stage ``rdc_reset_sync`` as ``u_fmt_sync`` in ``rdc_reset_ctrl``, with
the chip's ``rst_n`` at its input. ``rst_fmt_n`` therefore asserts at once
and is released only on a ``clk_fmt`` edge, two edges after ``rst_n``
rises, as the RTL makes it, and nothing is assumed about it. The reset of
``rdc_timing`` is a free input, so any reset waveform is covered there.

``test_mode`` is held at 0 for mutants 10 and 16, as in functional mode
(IS, section 2). With it free, both proofs failed in under a second. In
their traces ``test_mode`` rises during a reset and releases ``rst_fmt_n``
without a ``clk_fmt`` edge, so the mutant's register reaches ``fill`` or
``wr_zero``. Functional mode excludes that, and the sign-off's mutant check
runs the functional testbench.

The checker holds the first reset for at least one tick and compares no
output during it. Those frames are covered by later resets, which the
proof compares in every frame. When ``rst_n`` falls, every register of the
unit but the mutated one is cleared at once, and the mutated one keeps
what it last loaded. It loads a free input of the unit (``y_valid``, or
the write pointer through its synchronizer), so it can hold every value
then. The runs that follow a later reset are therefore the same as the runs
from a reset at power-up with the register at any value. Section 4 shows
such a difference being found after a later reset.

3 Results
=========

The table gives each job's verdict in run 28 (commit db385f9) with the
proof's wall time. The checker's verdict lines are in
``tools/logs/28_mutant_proofs.txt``.

=======  =======================  =========  ======================  =======  =========  ======
Mutant   Unit                     Own check  Proof                   Outputs  Reg. bits  Time
=======  =======================  =========  ======================  =======  =========  ======
top 10   ``proof_read_stop``      equal      equivalent              117      231        4.2 s
top 16   ``proof_read_side``      equal      equivalent              65       103        2.5 s
top 99   ``rdc_timing``           equal      equivalent              7        148        2.8 s
top 90   ``rdc_config_loader``    equal      not equivalent          144      150        0.5 s
=======  =======================  =========  ======================  =======  =========  ======

The own checks took 0.3 to 0.5 s each. Each pass ended with the
checker's certificate accepted by its own proof checker. Its stated
assumptions are the held ``test_mode``, the reset of one tick, the
original powering up in whatever state serves (every register of these
units has a reset, so this leaves nothing open), the original read as
word-level cells, and the control rule as a best-effort guard without a
crossing sign-off.

The proofs confirm the review's reasons for mutants 10 and 16. At the first
``clk_fmt`` edge after ``rst_n`` falls, ``wr_bin_q`` and the last stage of
``u_wr_ptr_sync`` load 0, because the stages before them are in reset, and
``rst_fmt_n`` cannot be released before that edge. Until then the old value
reaches only registers held in the same reset, directly for mutant 16 and
through ``empty`` and ``level`` for mutant 10. For mutant 99 the review's
reason holds without the track's clock gate. An old ``valid_1`` enables one
update of the loop filter, which adds ``error_ki`` to ``frequency`` and
sets ``delta`` from ``frequency`` and ``error_kp``. All three are still 0
from the reset, because ``error_ki`` and ``error_kp`` load from
``error_1``, which is reset.

4 Runs that had to fail
=======================

Mutant 90 on ``rdc_config_loader`` was found not equivalent in 0.5 s. The
designs differ at ``load_req`` in frame 10, with ``quiesce`` and the
synchronized ``commit_pending`` high. The checker named the gate that
stands for ``want_commit`` as the suspect and wrote a trace
(``build/mutants/top90/proof/difference.vcd``). ``make mutant-proof-bad``
passes only when the checker reports a difference with a trace.

Mutant 10 on the read side alone, run by hand with the same job, was found
not equivalent at ``empty`` in frame 13. The trace reads until ``wr_bin_q``
is 3 and then pulls ``rst_n`` low. The original's ``empty`` returns to 1 at
once, while the mutant compares the cleared ``rd_ptr_q`` with the old
``wr_bin_q``. The same difference stands in frame 0 of the trace, during
the first tick, where it is not compared. At the top, ``empty`` goes only
to the stop controller, which is why the unit of mutant 10 holds it.

With ``MUTANT_WALL=1`` the proof of mutant 10 ended with no answer when its
budget ran out, and ``make mutant-proof-top10`` failed.

5 Before and after
==================

The status of the three mutants before and after this run is given below.

=======  ==============================  ============================================
Mutant   Before                          After
=======  ==============================  ============================================
top 10   argued equivalent, not proved   proved equivalent on ``proof_read_stop``
top 16   argued equivalent, not proved   proved equivalent on ``proof_read_side``
top 99   argued equivalent, not proved   proved equivalent on ``rdc_timing``
=======  ==============================  ============================================

6 Not checked
=============

Test mode is not covered, since ``test_mode`` is held at 0. The first tick
of the first reset is covered by the argument of section 2, not by a
comparison. The proofs cover the units, and the rest of the chip, which is
the same in both designs, is not part of them. A first unit with the whole
``rdc_buffer``, both clocks and the SRAM ended with no answer after 65 s,
the checker finding no relation between the registers. The read side with
the write pointer as a free input covers every behaviour of the write side
and was used instead. The checker's mode that compares from the first frame
does not serve, because it starts every register of the mutant, reset or
not, from any value. The testbench was not run, and the sign-off's mutant
check still counts the three as survivors, since it does not read these
proofs.
