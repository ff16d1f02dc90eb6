.. ------------------------------------------------------------
.. 14_deliberate_faults.rst   review findings planted as faults
.. ------------------------------------------------------------

==============================
Run 14: deliberate faults
==============================

Each serious finding of the design review is planted again as a patch
under ``tests/faults/``, whose first lines say that it is a deliberate
test bug, and stands as a ``[[fault]]`` entry of the sign-off
configuration of the level that holds its RTL. The sign-off command
applies each patch to a copy of the project and requires the named run
to fail there while it passes on the clean copy.

1 Faults and the runs that catch them
=====================================

The table lists the faults, the run that each must fail, and the levels
whose configuration carries it.

====================================  ========  ===========================  ===================
Patch                                 Finding   Run that fails               Levels
====================================  ========  ===========================  ===================
``r21_backward_wrap.patch``           R2-1      ``r21_phase_steps``, 12      both
``r22_parked_with_words.patch``       R2-2      ``overflow``, 4              top
``dr5_drain_read_in_flight.patch``    DR-5      ``stop_restart``, 3          top
``dr7_sync_input_free.patch``         DR-7      ``reset``, 2                 top
``r24_short_stop.patch``              R2-4      ``stop_restart``, 3          top
``dr6_restart_on_defaults.patch``     DR-6      ``dr6_restart_config``, 11   both
``dr1_phase_five_bits.patch``         DR-1      ``dr1_offsets``, 6           both
``dr2_two_credits.patch``             DR-2      ``workload``, 1              top
``dr3_residual_at_equalizer.patch``   DR-3      ``dr3_asperity``, 7          both
====================================  ========  ===========================  ===================

2 Bench changes
===============

Two faults passed the bench at first.

* DR-7, the pair reset left free in test mode: no run raised
  ``test_mode`` around a reset. The ``reset`` run now pulses ``rst_n``
  with ``test_mode`` high and drops ``test_mode`` within 16 ``clk_smp``
  cycles of the release, and every track must run on.
* DR-5, the drain with a read in flight: removing only the condition
  that no read is in flight changed nothing at the ports, since a launched
  read is still delivered. The patch restores both halves of the
  review's failing case, the drain that ends with a read in flight and
  the word that is dropped before the skid buffer without its credit, and
  the ``stop_restart`` run then reports that the pair did not park.

3 Results
=========

Run alone with ``--only faults``, the top passed 9 of 9 items in 608 s
and the partition 4 of 4 in 387 s. Each patch was also applied by hand to
a scratch copy and its run seen to fail, and the clean copy seen to
pass. The whole sign-off runs of run 15 repeat the check.

Each entry names one run rather than the whole bench, because the bench
as a whole now fails on ``stop_restart`` seed 32 (run 09).
