.. ------------------------------------------------------------
.. 09_stop_restart_errors.rst   bit errors in stop_restart seeds
.. ------------------------------------------------------------

=====================================
Run 09: bit errors in stop_restart
=====================================

The check of decided bits against written bits (at most 1 error in 1,000
bits after bit 2,000) had failed on 2 of 49 trial seeds of
``stop_restart``. With the bench of commit d46593d, seeds 13 to 120 were
run again in the sign-off's simulator. Seeds 32 and 34 failed, both inside
13 to 61, and the words matched the model bit for bit in both. The
event-driven simulator failed on seeds 32, 78 and 112 instead, because it
drew other stimulus for the same seed (section 2).

1 Cause
=======

Seed 34 failed on track 0 in its first epoch, which began at the chip
reset and ended at the first stop of pair 0 after 2,848 decided bits. The
loops had locked by output 512. At output 2,455, with the offset at 0.665%
and the frequency register at 90% of its final value, one 3-bit error
event fell on decided bits 2,485 to 2,489, 359 bits before the stop. Only
848 bits of this epoch were compared, so the bound allowed no error at
all. A run of the same seed without stops (``+test=channel``) decided the
same written bits 2,534 to 2,538 wrongly and ended with 5 errors in 22,064
bits. The trace lines of the event were::

    track 0: loop k   2454 sample   2472 tau  95336 F    99104 G 126208 y   41 ideal  32 e   -6 ...  bit 1
    track 0: loop k   2455 sample   2473 tau  95979 F    99168 G 126688 y   17 ideal  32 e  -24 ...  bit 0 ERROR
    track 0: loop k   2457 sample   2475 tau  96240 F    98784 G 126784 y   -2 ideal   0 e    2 ...  bit 0 ERROR
    track 0: loop k   2459 sample   2477 tau  93167 F    97632 G 126784 y    0 ideal   0 e    0 ...  bit 0 ERROR
    track 0: loop k   2461 sample   2479 tau  92649 F    97696 G 126784 y  -14 ideal -32 e    0 ...  bit 0

The event is a dicode error of one Viterbi detector, bounded by slicer
deviations of 15 and 18 at its two ends, with the interpolator phase near
half a sample.

Seed 32 failed on track 2 in the epoch after the last restart of pair 1,
which ran to the end of the run with 13,824 decided bits. All 30 errors
came from a phase excursion 11,400 outputs after the restart, far beyond
lock. A gain output of 14 against an ideal of 32 was sliced to 0, so the
timing detector gave +14 instead of a negative error, and four more such
outputs drove the phase forward through a wrap::

    track 2: block k  11008 sample  11113 tau 113269 F   162240 G 130688 wraps  3 ... rms  3.99 worst 12 errors 0
    track 2: block k  11264 sample  11372 tau  87488 F   164448 G 126976 wraps  3 ... rms 12.48 worst 42 errors 28
    track 2: block k  11520 sample  11631 tau  73414 F   168064 G 133024 wraps  2 ... rms  5.98 worst 24 errors 2
    track 2: loop k  11400 sample  11509 tau 112150 F   165216 G 128416 y   14 ideal  32 e   14 ...  bit 0 ERROR
    track 2: loop k  11403 sample  11512 tau 113316 F   165472 G 128832 y   16 ideal  32 e   16 ...  bit 0 ERROR
    track 2: loop k  11408 sample  11517 tau 126166 F   167296 G 128992 y  -10 ideal   0 e    0 ...  bit 0
    track 2: loop k  11414 sample  11523 tau  67368 F   168640 G 129664 y  -12 ideal   0 e  -12 ...  bit 1

For about 130 outputs the loop ran off its former alignment and then
returned to it without a slip. The run without stops reached the same
written bits with a gain output of 18, which the slicer took as +1, and
its loop stayed. Neither seed shows a fault of the stop or the restart.
The errors lie far from both, and the design and the model agree.

The channel itself was measured over 120 seeds of 100,000 bits per track
without stops: 792 errors in 94.3 million bits (8.4 x 10^-6), in 238
events of 1 to 8 bits, 5 bursts of 9 to 42 errors and 1 cycle slip
(seed 94, track 5). Over 654 compared epochs of seeds 13 to 61 the loops
locked within 1,250 outputs after each reset or restart.

2 Fix
=====

The RTL and the model are unchanged. The bench was changed in four
steps (commits a4dfd92 to f77f56e):

- ``+loop_trace`` prints the aligned model's phase, frequency register,
  gain, slicer deviation and wraps per block of outputs and around each
  error, and ``+test=channel`` runs every track without stops.
- The clocks are declared at 0. The event-driven simulator had taken the
  first ``clk_fmt`` assignment as a falling edge at time 0 and drawn one
  write-data word more, which moved every later draw.
- The bound of 1 error in 1,000 bits is taken over all compared epochs of
  a track in a run, and the lag search accepts up to 16 differences in its
  256 bits, so that an error event there counts as errors.
- ``+seed`` takes a list. The sign-off bench allows twelve runs, so
  ``dr4_live_config`` runs seeds 8, 9 and 10 in one run, and
  ``stop_restart`` is listed with seeds 3, 34 and 32. Each seed of a list
  gave the same output line for line as its own run, in both simulators.

The specification (section 12.2) now gives the acquisition length, how the
comparison is made and the error figures of the test channel.

3 Figures
=========

The table compares the bench of commit d46593d (before) with that of
commit f77f56e (after), on ``stop_restart`` seeds 13 to 120 and the
listed runs.

=============================================  ===============  ===============
Figure                                         Before           After
=============================================  ===============  ===============
Failing seeds 13 to 61, sign-off simulator     32, 34           32
Failing seeds 13 to 120, sign-off simulator    32, 34           32
Failing seeds 13 to 120, event-driven          32, 78, 112      32
Seeds 13 to 120, outputs equal in both         no               yes
Errors in compared bits, seeds 13 to 120       n/a              58 in 9.91 M
Listed runs passing                            12 of 12         11 of 12
Sign-off bench check                           20 of 20         19 of 20
Simulation time of the listed runs             10.4 s           10.9 s
=============================================  ===============  ===============

The errors in compared bits leave out track 2 of seed 32.

4 Open
======

Seed 32 of ``stop_restart`` still fails with 30 errors in 11,824 bits and
stays listed, so the sign-off bench check fails until it is accepted or
withdrawn. The bursts and the slip come from the timing loop at its
default gains and were not pursued in the RTL, which is frozen. Coverage,
mutants and the gate-level runs were not run again with the new run list.
