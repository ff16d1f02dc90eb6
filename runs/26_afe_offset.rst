.. ------------------------------------------------------------
.. 26_afe_offset.rst   converter offset that the channel tolerates
.. ------------------------------------------------------------

===================================================
Run 26: converter offset that the channel tolerates
===================================================

The interpolator's least-squares taps were fitted to the PR4 signal, which
has no DC, so their rows do not sum to 64 at every phase. A row sums to 64
at p = 0 and falls to 49 at p = 14 and 18 and to 50 at p = 16
(specification section 2.3). A DC offset of the converter therefore reaches
the slicer scaled by the interpolator phase, and the channel has no loop
that removes it. The datasheet gave no figure for the offset that the
channel tolerates.

The testbench adds a converter offset of N ADC codes to the samples it
drives on ``afe_sample`` (``+afe_offset=N``, commit e8139c0). Its channel
report gives the bit errors, error events and mean gain by interpolator
phase beside the deviation by phase (commit 5fba295), and
``make channel-figures CHANNEL_OFFSET=N`` runs the channel seeds at one
offset into a folder of its own (commit dc1ee58). The figures below come
from commit dc1ee58, one ``make channel-figures CHANNEL_OFFSET=N
CHANNEL_JOBS=6`` per offset over seeds 121 to 240, 100,000 bits per track
without stops, every track at its default settings and every clock at its
default period. Each offset compared about 94.45 million bits on 960
tracks.

1 Method
========

The offset is added to each 6-bit code after the signal source has rounded
and clipped it, and the sum is clipped again to the converter's range of
-32 to +31. A sample that the source clipped therefore ends N codes inside
the far end of the range, where a converter would clip the shifted signal
at the end. Only the largest PR4 samples come near the ends, and the size
of this effect was not measured.

With the default of 0 every run is unchanged. Release 1.1's testbench was
built from commit 343cc9a and run beside the new one on the twelve listed
runs (``designs/holbeach_rdc.json``, with ``+period_ns=7.35`` added last)
and on channel seeds 121 to 240 with ``+channel_report``. At commit
e8139c0 all 132 logs were identical except for the simulator's closing
``$finish`` line, which names the line of the source. At commit 5fba295
the twelve listed runs were again identical in the same way, and each
channel log held the same lines with 33 lines added (the offset and the
32 lines of errors by phase).

A bit error is counted at the phase of the output that the wrong bit was
decided for, and an error event at the phase of its first wrong bit. A
track whose bits do not line up with the written bits at decided bit
2,000 is lined up at its last 256 bits instead, and the bits before its
lock are then counted as errors. Before this change such a track was left
out of the report, and the summary script stopped on the missing line.

The summary script fails on a log that lacks a line, on errors by phase
that do not add up to those of the tracks, and on logs of different
offsets. A channel log with one line of errors by phase removed gave::

    unreadable: bad/seed121_cut.log: 8 track lines, 32 phase lines, 31 phase error lines, 1 offset lines, verdict PASS
    channel figures: FAIL

2 Figures per offset
====================

The table gives the error figures of each offset. A track is over the
bound where it has more than 1 bit error in 1,000 compared bits, and a run
fails where the testbench's own bound over a track fails or a track's bits
do not line up at decided bit 2,000. The offset is in ADC codes, and lock
is the first output of 256 in a row with a slicer deviation below 8 rms
and no bit error.

======  ==========  ======  ======  =====  ==========  ============  =========  ============
Offset  Bit errors  Events  Bursts  Slips  Over bound  Runs failing  Lock, max  Lock, median
======  ==========  ======  ======  =====  ==========  ============  =========  ============
0       0           0       0       0      0           0             967        207
+1      0           0       0       0      0           0             833        217
-1      0           0       0       0      0           0             843        215
+2      0           0       0       0      0           0             1,265      248
-2      0           0       0       0      0           0             1,223      250
+3      0           0       0       0      0           0             1,483      316
-3      0           0       0       0      0           0             1,915      315
+4      9,983       125     57      25     23          32            6,660      453
-4      53,579      118     53      27     21          32            3,618      455
======  ==========  ======  ======  =====  ==========  ============  =========  ============

At +4 codes the worst track was seed 121, track 1, with 2,134 errors in
98,000 bits, and at -4 codes seed 137, track 2, which never locked (48,766
errors in 98,000 bits). The figures at 0 codes equal those of run 17.

3 DC at the slicer by phase
===========================

With the default equalizer (c0 = 64, the other taps 0) the FIR passes DC
with a gain of 1. The interpolator row then scales it by its sum over 64,
and the gain stage by G/65536, about 1.79. The table compares that product
with the measured shift of the mean slicer deviation per code of offset,
(mean at N - mean at 0) / N, taken from the logs. The gain is the mean
gain by phase at offset 0, and the deviation rms at offset 0 is given for
comparison.

=====  ========  =====  ==========  ========  ========  ========  ========  ==========
p      Row sum   Gain   Predicted   +1 code   -1 code   +3 codes  -3 codes  rms at 0
=====  ========  =====  ==========  ========  ========  ========  ========  ==========
0      64        1.792  1.792       1.852     1.852     1.788     1.788     1.47
4      59        1.789  1.650       1.737     1.738     1.693     1.690     2.07
8      54        1.790  1.510       1.524     1.522     1.516     1.515     2.83
12     51        1.792  1.428       1.432     1.435     1.429     1.431     3.42
14     49        1.794  1.373       1.379     1.378     1.376     1.375     3.58
16     50        1.796  1.403       1.413     1.411     1.404     1.405     3.60
20     51        1.798  1.433       1.438     1.441     1.436     1.437     3.43
24     54        1.796  1.516       1.531     1.530     1.521     1.521     2.86
28     59        1.794  1.654       1.744     1.742     1.698     1.694     2.10
=====  ========  =====  ==========  ========  ========  ========  ========  ==========

The shift follows the product within 0.05 per code at 3 codes and within
0.1 at 1 code, where the rounding of the interpolator and gain outputs
weighs more. An offset of 3 codes thus puts 5.4 LSB of DC at the slicer
at p = 0 and 4.1 LSB at p = 14, against the distance of 16 from a level
to the slicer threshold.

The phase that carries the most DC is not where errors occur. At 4 codes,
in the runs whose every track locked by output 1,900 (81 runs at +4 and 77
at -4), the 55 error events after lock started at 8 at phases 28 to 3, at
24 at phases 4 to 11 and 20 to 27, and at 23 at phases 12 to 19. Per phase
that is 1.0, 1.5 and 2.9 events, rising towards p = 16, where the
interpolator leaves the largest deviation, while the DC is largest at
p = 0. Each of these tracks kept within the bound.

4 Acquisition
=============

At 4 codes every track over the bound was still acquiring at the first
compared bit, which is output 1,970. Of the 44 such tracks, 42 locked only
after it, at outputs 2,212 to 6,660 (+4) and 2,187 to 3,618 (-4). One
(-4, seed 204, track 7) locked at output 1,945 and slipped twice between
decided bits 2,785 and 3,172, and one (-4, seed 137, track 2) never
locked. All 44 ran at bit-rate offsets between 0.79% and 1.0%. The
longest lock was 967 outputs at 0 codes, 843 at 1 code, 1,265 at 2 codes
and 1,915 at 3 codes (-3, seed 208, track 2, at a bit-rate offset of
0.87%), so at 3 codes the longest acquisition kept only 55 outputs in
hand.

The loop trace of seed 121, track 1 (``+loop_trace=1 +trace_block=1024``,
testbench of commit dc1ee58) shows how the timing loop started at +4
codes. The frequency register ran
negative and the phase was held at its floor, although the track needs
F of about +164,000 for its bit-rate offset of 0.98%::

    track 1: block k   1024 sample   1029 tau   8199 F   -19840 G 127328 wraps    0 floors 114
    track 1: block k   2048 sample   2053 tau   2321 F   -32096 G 128352 wraps    0 floors  94
    track 1: block k   4096 sample   4101 tau  32378 F   -29248 G 129760 wraps    0 floors   1
    track 1: block k   6144 sample   6152 tau 107380 F    37760 G 125120 wraps    8 floors   0

At +3 codes the same track had no floor cycles and F reached 39,424 by
output 1,024 and 118,464 by output 2,048. The gain starts at 1.0, where
the PR4 levels of 17 to 19 codes lie only 1 to 3 codes beyond the slicer
threshold, so an offset of a few codes holds one polarity near or inside
the threshold until the gain has grown. That is a likely cause of the
slow start, but it was not isolated in this run.

5 Tolerance
===========

The converter offset that the channel tolerates is plus or minus 3 ADC
codes. At every offset from -3 to +3 codes every track of every run kept
within the bound of 1 bit error in 1,000 decided bits, with 0 errors, no
slip and no track without lock (commit dc1ee58). The limit is set by
acquisition after a start at bit-rate offsets near 1%, not by the
phase-dependent DC gain of the interpolator.

6 Not done
==========

Only the channel runs without stops were made with an offset. The listed
runs, among them ``stop_restart`` with its restarts and shorter epochs,
were run at offset 0 only. Offsets beyond 4 codes, an offset that drifts
during a run, other equalizer coefficients (whose sum scales the DC at the
slicer), other amplitudes, noise levels and clock periods were not run.
The cause of the slow acquisition at 4 codes was not isolated, and the
clipping at the ends of the code range was not measured apart.
