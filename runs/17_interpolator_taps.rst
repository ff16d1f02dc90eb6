.. ------------------------------------------------------------
.. 17_interpolator_taps.rst   error bursts traced to the interpolator taps
.. ------------------------------------------------------------

================================================
Run 17: error bursts traced to the interpolator
================================================

``stop_restart`` seed 32 failed its bound of 1 error in 1,000 bits with 30
errors in 11,824 bits on track 2 (run 09). The bench was given a report of
the slicer deviation by interpolator phase (``+channel_report``, commit
e9e51ab), and ``make channel-figures`` ran the channel without stops over
seeds 121 to 240, which no earlier run had used, 100,000 bits per track at
default settings. The model now carries the phase index of each output down
to its gain output, so the deviation y - 32 d is binned by the phase that
made y. The figures come from commit e9e51ab (before) and commit 717aae2
(after), each a run of ``make channel-figures``.

1 Cause
=======

Before the change the deviation rose from 3.00 rms at p = 0 to 5.15 rms at
p = 16, 1.7 times the deviation where the interpolator is exact. On the
noiseless PR4 signal the Catmull-Rom taps err by 0.132 rms at p = 8 and
0.176 rms at p = 16, with peaks of 0.360 and 0.479 of the unit level over
20,000 random bits (``scripts/interp_taps.tcl errors cubic``). At the gain
output, where the unit level is 32, that peak is 15 against the slicer
threshold of 16, so noise of about 1 LSB was enough for a wrong slicer
decision. Each error event began with a deviation of 14 to 18 near half a
sample. In a burst a few wrong decisions (y = 14 against 32, sliced to 0)
gave the Mueller-Muller detector errors of the wrong sign and pushed the
timing loop off its alignment (run 09). In seed 215, track 3, the loop came
back one bit away, a cycle slip. The channel itself was not at fault.

2 Fix
=====

The taps are now the least-squares taps for the PR4 signal that the FIR
delivers, random bits through 1 - D^2 band-limited at half the bit rate,
for each of the 32 phases at scale 64 (specification section 2.3, commit
a474fcd). ``scripts/interp_taps.tcl`` writes the table into
``rtl/pair/rdc_interp_taps.sv``, and the model solves the same normal
equations in its own arithmetic, so the bench's bit-exact comparison of
RTL and model also compares the two derivations. Both gave the same 32
rows. The outer taps now reach -13, so they are held in 5 bits instead of
4; the structure, the 4 taps and the 32 phases are unchanged. The error on
the noiseless signal is 0.074 and 0.104 rms at p = 8 and 16, with peaks of
0.267 and 0.371 (``scripts/interp_taps.tcl errors``).

The run ``r21_phase_steps`` then failed: seed 12 never held the phase at 0,
because the loop took a step of 0.42 bit near the floor across the half-bit
point and moved forward. Its steps are now eight of 0.3 bit each way at
equal sample and bit rates (commit 6b6ba82), and 80 seeds reached both the
floor and the forward wrap.

3 Figures
=========

The table compares the two runs of ``make channel-figures``.

=================================  ==================  ==================
Figure                             Before, e9e51ab     After, 717aae2
=================================  ==================  ==================
Compared bits                      94,450,464          94,451,328
Bit errors                         726 (7.7 x 10^-6)   0
Error events                       235                 0
Bursts of more than 8 errors       2 (58 and 20)       0
Cycle slips                        1 (seed 215)        0
Runs failing                       1 (seed 215)        0
Lock, longest and median outputs   1,039 and 331       967 and 207
=================================  ==================  ==================

The deviation by phase index, rms and peak over all outputs after decided
bit 2,000, is given below for every fourth phase. The peaks before include
the bursts.

=====  ============  ============  ===========  ===========
p      rms before    rms after     peak before  peak after
=====  ============  ============  ===========  ===========
0      3.00          1.47          30           11
4      3.12          2.07          30           11
8      3.44          2.83          20           15
12     4.33          3.42          26           14
16     5.15          3.60          36           14
20     4.48          3.43          20           15
24     3.58          2.86          45           15
28     3.04          2.10          34           12
=====  ============  ============  ===========  ===========

Seed 32 of ``stop_restart`` now passes, track 2 with 0 errors in 11,392
compared bits. Over that run the deviation at p = 16 fell from 5.19 to 3.59
rms and its peak from 22 to 11. Seeds 3 and 34 pass as before. With the
new taps every listed run passed at both levels (``signoff run --only
bench``: 20 of 20 items at the top, 16 of 16 at the partition).

4 Bound over a track's epochs
=============================

The bound is taken over all compared epochs of a track in a run (design
review R3-2). ``make bound-bad`` applies ``tests/cases/bound_track_dark.patch``,
in which track 0 goes dark 2,600 samples into every epoch after a restart,
and runs ``stop_restart`` seed 3. It failed as it must::

    ERROR 126613000: track 0: 3680 of 7952 decided bits differ from the written bits after lock

The summary script of ``make channel-figures`` fails on a log that lacks
lines, as it must (a log cut after 200 lines gave
``unreadable: ... 8 track lines, 22 phase lines`` and ``channel figures: FAIL``).

5 Not done
==========

Only the default settings of the track were measured. The frequency
register's settling time (run 09) was not measured again.
