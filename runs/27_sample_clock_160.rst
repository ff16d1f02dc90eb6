.. ------------------------------------------------------------
.. 27_sample_clock_160.rst   release 1.1 timed at a 160 MHz sample clock
.. ------------------------------------------------------------

====================================================================
Run 27: the layouts of release 1.1 timed at a 160 MHz sample clock
====================================================================

Release 1.1 closes timing with its four sample clocks at 136 MHz
(7.35 ns). A derivative in the same outline would run them at 160 MHz
(6.25 ns), with ``clk_fmt`` (7.518 ns) and ``clk_ring`` (40 ns) as they
are. This run times the final layouts of release 1.1 (commit 343cc9a) at
that clock in func mode at the slow corner (1.08 V, 125 C): the
``8_capture`` netlists of both levels, the partition's slow view from
``views_capture`` and the sign-off extraction of run 22. The partition is
timed alone, the top with the partition's view, and both levels flat as
the own flat check does. Nothing in the design, the constraints, the flow
or the layouts was changed.

The scripts are those of commit 3b1cae3. ``make study-160`` runs
``scripts/sample_clock_study.tcl``, which reads the constraints through
``scripts/sample_clock_sdc.tcl``. The run took 20 minutes on 4 threads,
with ``PAIR_DIR``, ``TOP_DIR``, ``PAIR_SIGNOFF`` and ``TOP_SIGNOFF`` set
to the databases and sign-off parasitics of release 1.1. It writes 22
tables to ``build/study/sample_clock_study.txt``, and every figure below
comes from them (study table numbers in parentheses). The study fails
where an input is missing, a session does not run, a report it reads is
empty or not understood, a constraint other than the sample clocks moves,
or the reference at 7.35 ns departs from run 22. ``make study-160-bad``
gives it a missing partition SPEF and passed, the study having stopped at
once with this line::

    sample clock study: FAIL  missing build/study_bad/missing.spef

1 Constraints at 6.25 ns
========================

The wrapper reads the released func SDC of the level, then creates each
sample clock again on its own port with the new period and sets its setup
uncertainty to 3% of the period, rounded up to the picosecond. That gives
0.188 ns at 6.25 ns and the released 0.221 ns at 7.35 ns. Every other
constraint is kept as released: the AFE input delay of 3.3 ns at the top
and 4.8 ns at the partition's ``afe_sample`` (3.3 ns of converter and
1.5 ns of wire), the hold uncertainty of 50 ps, the 5% derates,
``clk_fmt``, ``clk_ring``, and the bounds of the crossings and of
``rst_n`` at 7.35 ns and of ``quiesce`` at 4.35 ns in the top and 3.0 ns
in the partition.

Each session writes its constraints back with ``write_sdc``, and the study
compares them line by line with those of a session that reads the released
SDC directly, at each level and with each library (table 3). The result
at each level is given below.

=====  ===========  ===============  ===============  =====================================
Level  SDC lines    Differ at 7.35   Differ at 6.25   Lines that differ at 6.25
=====  ===========  ===============  ===============  =====================================
pair   373          0                2                ``create_clock -name clk_smp -period
                                                      6.2500``, ``set_clock_uncertainty
                                                      -setup 0.1880 clk_smp``
top    1,369        0                8                the same two lines for each of
                                                      ``clk_smp0`` to ``clk_smp3``
flat   1,385        0                8                as at the top
=====  ===========  ===============  ===============  =====================================

The AFE input delay in the written SDC reads 4.8000 ns in the partition
and 3.3000 ns at the top and flat at both periods, and
``report_clock_properties`` lists ``clk_fmt`` at 7.52 ns and ``clk_ring``
at 40 ns in every session. The timer keeps the port delays, exceptions and
hold uncertainty of a clock that is created again under its own name,
which the comparison shows.

2 Reference at 7.35 ns and the two cell libraries
=================================================

The sign-off command reads the standard-cell Liberty of the platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). The layout
flow and the own flat check read the kit's (``libs.ref``, revision
0.1.4), which gives each input pin a range of capacitance. The timer loads
late paths with the upper end of the range and early paths with the lower,
so launch and capture clocks part further. With the kit's library the
net at the partition's ``clk_smp`` input carries 20.7 fF on late paths
and 19.6 fF on early ones, with the platform's 20.2 fF both ways, and the
partition's setup slack at 7.35 ns falls from +1.332 to +1.217 ns. Each
of the three reference figures agrees to the picosecond with the library
of the tool that made it, so every level was timed with both (tables 1
and 2).

=====  ==============  ==============  ==================  ==========
Level  Platform's lib  Kit's lib       Run 22              Difference
=====  ==============  ==============  ==================  ==========
pair   +1.332 ns       +1.217 ns       +1.332, sign-off    0.000
top    +1.044 ns       +0.923 ns       +1.044, sign-off    0.000
flat   +1.044 ns       +0.923 ns       +0.923, flat check  0.000
=====  ==============  ==============  ==================  ==========

At 7.35 ns the worst path of the top and of the flat block is the
formatter's ``u_fmt_port.stage_track_q[2][2]`` to ``skid_q[0][15]`` on
``clk_fmt``, which the sample period does not move. The same sessions
read the released SDC directly and gave the same figures.

3 Setup at 6.25 ns
==================

No endpoint fails at 6.25 ns, at any level, with either library (table 1).
The setup results at both periods are listed below. Hold at the slow
corner is the same at both periods, as expected for checks within one
clock.

=====  ========  =========  =========  =====  ========  ======================================================
Level  Library   WNS 7.35   WNS 6.25   TNS    Failing   Worst path at 6.25 ns
=====  ========  =========  =========  =====  ========  ======================================================
pair   platform  +1.332 ns  +0.265 ns  0      0         ``afe_sample[10]`` to ``u_trk1.sample_q[4]``
pair   kit       +1.217 ns  +0.150 ns  0      0         ``afe_sample[10]`` to ``u_trk1.sample_q[4]``
top    platform  +1.044 ns  +0.138 ns  0      0         ``afe_sample2[10]`` to ``u_pair2/afe_sample[10]``
top    kit       +0.923 ns  +0.104 ns  0      0         ``afe_sample2[10]`` to ``u_pair2/afe_sample[10]``
flat   platform  +1.044 ns  +0.450 ns  0      0         ``u_trk1.u_timing.error_ki[0]`` to ``delta[25]``
flat   kit       +0.923 ns  +0.207 ns  0      0         ``u_trk0.u_gain.y[7]`` to ``gain[9]``
=====  ========  =========  =========  =====  ========  ======================================================

At the top the partition view also carries a minimum period of 6.167 ns
on ``clk_smp``, which leaves 0.083 ns at 6.25 ns. The view was written at
7.35 ns, and the figure is 7.35 ns less the partition's internal setup
slack of +1.183 ns in the closing report of its capture ECO stage (run
21), so it describes the view rather than a path. The flat worst path with
the kit's library, as the timer reports it::

    Startpoint: u_pair0/u_trk0.u_gain.y[7]$_DFF_PN0_
       1.9945    1.9945   clock network delay (propagated)
       0.4622    2.4567 ^ u_pair0/u_trk0.u_gain.y[7]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       0.0997    7.4120 ^ u_pair0/u_trk0.u_gain._1240_/Y (sg13g2_nand2_1)
       1.6862    7.9362   clock network delay (propagated)
      -0.1880    7.7482   clock uncertainty
       0.2007    7.9489   clock reconvergence pessimism
      -0.3293    7.6196   library setup time
                 0.2072   slack (MET)

4 Endpoints by class
====================

Each setup endpoint was put in the class of its worst path, by the
instance paths of its start and end: register to register within one unit
of the partition, between two units, the sample and other ports, partition
to top, the top's write side (``rdc_buffer_wr`` and SRAM port A), resets
(recovery checks, the reset synchronizers and the reset ports), and
synchronizers with the bounded crossings (tables 4 to 15). No class has a
failing endpoint at 6.25 ns. The table below gives each class flat with
the kit's library, the number of endpoints below 0.3 ns, its worst slack
flat with both libraries and at the level where it is thinnest, and the
period at which its worst check would reach zero flat with the kit's
library. That period assumes a slack that falls by 0.97 ns per ns of
period, the other 0.03 ns being uncertainty, and holds for checks captured
by a sample clock, so bounded crossings have none.

===================================  =========  ====  =========  =========  ==================  ============
Class                                Endpoints  Thin  Flat, kit  Flat,      Thinnest level,     Zero at
                                                                 platform   kit
===================================  =========  ====  =========  =========  ==================  ============
``rdc_gain``                         404        52    +0.207     +0.517     pair +0.207         6.036 ns
``rdc_fir``                          680        24    +0.209     +0.509     pair +0.209         6.035 ns
``rdc_timing``                       952        28    +0.210     +0.450     pair +0.210         6.033 ns
``rdc_viterbi``                      616        4     +0.213     +0.487     pair +0.213         6.030 ns
``rdc_interp``                       752        8     +0.273     +0.577     pair +0.273         5.968 ns
``rdc_asperity``                     108        0     +0.450     +0.731     pair +0.450         5.786 ns
``rdc_asperity`` to ``rdc_packer``   720        0     +0.585     +0.933     pair +0.585         5.647 ns
``rdc_config_loader``                572        0     +0.883     +1.207     pair +0.883         5.339 ns
Other pairs of partition units       6,720      0     +1.321     +1.519     pair +1.321         4.888 ns
``rdc_ring_station`` (``clk_ring``)  790        0     +33.366    +33.500    flat                n/a
Sample inputs (``afe_sample``)       48         0     +0.365     +0.472     top +0.104,         5.873 ns
                                                                            pair +0.150
Partition to top                     281        2     +0.286     +0.460     top +0.273          5.955 ns
Top write side                       623        0     +1.404     +1.526     top +1.404          4.803 ns
Resets                               15,326     0     +0.570     +0.664     pair +0.307         5.662 ns
Synchronizers, bounded crossings     1,324      0     +2.013     +2.136     top +1.290          n/a
Scan chains and scan ports in func   15,116     0     +0.853     +0.866     pair +0.246         5.371 ns
Top ``clk_fmt``, formatter, bus      1,726      0     +0.923     +1.044     top +0.923          n/a
===================================  =========  ====  =========  =========  ==================  ============

Five datapath units of the track meet at 6.25 ns with 0.21 to 0.27 ns
left and would all reach zero between 5.97 and 6.04 ns. The class of the
sample inputs has room flat (+0.365 ns) but is the thinnest at both levels,
because the levels keep the released port budgets. The partition's
``afe_sample[10]`` also passes two delay cells (``input3031`` and the
capture ECO's ``hold3634``, 0.53 ns together). The bounds of the
crossings do not scale with the period. Against one 6.25 ns period they
would leave +0.190 ns at the top (its 4.35 ns share of the ``quiesce``
bound, then 3.25 ns), +0.656 ns in the partition and +1.974 ns flat
(tables 13 to 15).

5 The worst paths
=================

The 20 worst flat paths with the kit's library are five paths, each in all
four partitions with the same slack to the picosecond (table 21). One row
is given per path below, with the range of its skew and CRPR over the
four partitions. Register names are given without the suffix that
synthesis adds. Depth
counts the cells after the start. Cell delay includes the clock to output
of the start and the load of each net, wire delay only the delay between
the pins of a net. Skew is the capture clock latency less the launch's,
both derated, and CRPR is the timer's credit for their common path.

==================================  ==================================  =======  =====  =====  =====  ==============  ===========
Start                               End                                 Slack    Depth  Cell   Wire   Skew            CRPR
==================================  ==================================  =======  =====  =====  =====  ==============  ===========
``u_trk0.u_gain.y[7]``              ``u_trk0.u_gain.gain[9]``           +0.207   30     5.396  0.021  -0.298/-0.330   0.191/0.222
``u_trk0.u_fir.history[4][1]``      ``u_trk0.u_fir.pair_sum[1][13]``    +0.209   24     5.413  0.015  -0.305/-0.336   0.221/0.252
``u_trk0.u_timing.frequency[1]``    ``u_trk0.u_timing.delta[14]``       +0.210   30     5.372  0.015  -0.316/-0.348   0.191/0.222
``u_trk0.u_viterbi.parity``         ``u_trk0.u_viterbi.bit_value``      +0.213   29     5.418  0.018  -0.322/-0.353   0.258/0.289
``u_trk1.u_timing.error_ki[0]``     ``u_trk1.u_timing.delta[25]``       +0.217   36     5.404  0.020  -0.297/-0.329   0.218/0.249
==================================  ==================================  =======  =====  =====  =====  ==============  ===========

These are logic paths, of 24 to 36 cells and 5.4 ns of cell delay with
almost no wire between pins. The derates make the launch clock late and
the capture clock early on trees of about 2 ns, which costs 0.30 to
0.35 ns of skew, and the common part of the tree gives 0.19 to 0.29 ns of
it back. With the platform's library the order changes (table 18). The
``rdc_timing`` path from ``error_ki[0]`` to ``delta[25]`` leads at
+0.450 ns, then come the partition-to-top path below at +0.460 ns, the
sample input of ``u_pair2`` at +0.472 ns, ``rdc_viterbi`` at +0.487 ns
and ``rdc_fir`` at +0.509 ns.

The levels differ from flat. In the partition alone the first path is the
sample input ``afe_sample[10]`` (+0.150 ns, kit's library), then the same
five datapath paths (table 19). At the top the 20 worst are the sample
inputs of ``u_pair2`` and ``u_pair3`` into the view's pins (from
+0.104 ns) and the word strobe of ``u_pair3`` into buffer 6 (table 20).
On view pins the capture latency is the view's own, so their skew column
does not compare with the others. The partition-to-top path, flat, with
the platform's library::

    Startpoint: u_pair3/word_valid_q[0]$_DFF_PN0_
       0.4458    2.4440 ^ u_pair3/word_valid_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       0.7163    3.1603 ^ u_pair3/output3103/X (sg13g2_buf_1)
       0.3665    3.5268 ^ max_length9905/X (sg13g2_buf_1)
       0.6418    4.1686 ^ max_length12389/X (sg13g2_buf_1)
       0.6861    4.8547 v u_buffer6.u_wr._204_/Y (sg13g2_nand2_1)
       0.3775    5.2322 v rebuffer4050/X (sg13g2_buf_1)
       ...
       0.4512    7.1869 v rebuffer10325/Y (sg13g2_inv_1)
       0.1071    7.5256 v u_buffer6.u_wr._271_/Y (sg13g2_inv_1)
                 0.4601   slack (MET)

It is a strobe that crosses to the buffer column on single-strength
repeaters and then enables 32 data registers through a chain of six more.

6 Highest sample clock
======================

The highest clock of each level was searched with full timing sessions
(table 22). The search starts where the worst check captured by a sample
clock in the 6.25 ns session would reach zero, then steps by 5 ps until
one period passes and the next one down fails, and halves the gap where it
has grown. A period passes when no setup, recovery, gating or bound check
is negative and the view's minimum period is met. The results are listed
below.

=====  =========================  =========================  ===============================================
Level  Platform's library         Kit's library              Limited by
=====  =========================  =========================  ===============================================
pair   5.980 ns (167.2 MHz)       6.100 ns (163.9 MHz)       ``afe_sample[10]`` with the 4.8 ns port budget
top    6.170 ns (162.1 MHz)       6.170 ns (162.1 MHz)       the view's minimum period of 6.167 ns; the top's
                                                             own sample inputs reach zero at 6.108 and
                                                             6.143 ns
flat   5.790 ns (172.7 MHz)       6.040 ns (165.6 MHz)       ``rdc_timing`` loop filter (platform), ``rdc_gain``
                                                             update (kit), with ``rdc_fir``, ``rdc_timing``
                                                             and ``rdc_viterbi`` within 6 ps of it
=====  =========================  =========================  ===============================================

Each failing period was 5 ps below the passing one, with a worst slack of
-0.0003 to -0.0022 ns, or a minimum period missed by 0.002 ns at the top.
The search took 2 sessions at the pair and flat and 6 to 8 at the top,
where the seed did not see the view's minimum period. As laid out, the
block meets 165.6 MHz flat with the kit's library, and the levels meet
162.1 MHz with the budgets and the view they were built with.

7 What would close each class
=============================

At 160 MHz nothing needs closing as laid out. With the kit's library the
flat margin is 0.207 ns, 3.3% of the period, and it is shared by five
units of the track. The measures below are judged from the paths and the
RTL, for more margin or a faster clock. None was tried. Re-implementation
means the present flow run again with a 6.25 ns clock, whose repair would
size the paths that it left with slack at 7.35 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Measure
     - Cost in function
   * - ``rdc_gain``, gain update
     - Re-implementation first. In RTL, the slicer and the error term
       (32 d - y) d can be formed from the stage-2 value ahead of the
       ``y`` register and registered beside it, so that the update of G
       starts from a register. The stage that forms ``y`` has no endpoint
       below 1 ns of slack.
     - None. G is updated in the same cycle as now, with eight more
       flops per track. A register inside the update instead would first
       use the update from the ``y`` of cycle m+2 in cycle m+4, not m+3
       (specification section 2.4), which changes the gain loop, the
       reference model and the lock figures of section 12.2.
   * - ``rdc_fir``, products in pairs
     - Re-implementation, or a third stage between the products and their
       pairwise sums.
     - A stage adds one cycle of fixed latency ahead of the interpolator
       (f(n+3) becomes f(n+4), the mark delayed with it). The FIR is not
       inside the feedback of the timing loop, so the loop's dynamics and
       the words stay the same, while the latency table and the model's
       alignment change.
   * - ``rdc_timing``, loop filter
     - Re-implementation. In RTL, delta can be formed as
       (F >>> 8) + (e_ki >>> 8) + e_kp plus the carry of the low byte in
       carry-save form, with the saturation decided beside it.
     - None for the carry-save form, whose registers are unchanged so the
       equivalence checker can prove it. A register in the loop filter
       would make the loop 10 cycles from phase to phase instead of 9,
       which changes its dynamics, the specification's loop budget
       (sections 2.1 and 2.6), the model, and possibly kp and ki, and
       needs the channel runs of run 17 again.
   * - ``rdc_viterbi``, decided bit
     - The sign of the new metric difference can be decided from ``y``
       beside the compare, since in the two switching cases it depends on
       ``y`` alone. Or the two candidate bits and the sign are registered
       and the bit chosen a cycle later. The ACS recursion itself keeps
       0.77 ns or more.
     - None for the first. The second adds one cycle to the bit latency,
       outside the timing loop, which decides by the slicer.
   * - ``rdc_interp``, 8 x 8 products
     - Re-implementation (sizing, another multiplier form).
     - A fourth stage would add a cycle to the timing loop, as for the
       loop filter.
   * - ``rdc_asperity``, ``rdc_packer``, ``rdc_config_loader``, other
       units
     - Nothing (+0.45 ns and more).
     - None.
   * - Sample inputs
     - At the levels, the port budget: the partition keeps 3.3 ns for the
       AFE and 1.5 ns for the top's wire, and flat timing gives the path
       more than either level's budget leaves it. A new split, or a
       re-implementation whose hold repair puts no delay cell on
       ``afe_sample[10]``.
     - None. The AFE's own 3.3 ns is outside the block.
   * - Partition to top (word strobe into the write side)
     - Re-implementation of the top: stronger repeaters across the
       channel and an enable tree for the 32 data registers of
       ``ram_data_q``. In RTL, a register for word and strobe at the
       entry of the write side.
     - None for re-implementation. The register adds a cycle to the write
       side only, outside the loop, and ``closed`` must then also wait
       for a word held in it (specification section 4.2).
   * - Top write side, SRAM port A
     - Nothing (+1.404 ns).
     - None.
   * - Resets
     - Nothing flat (+0.570 ns). The partition's own 3.5 ns budget for
       ``rst_smp_n`` leaves +0.307 ns.
     - None.
   * - Synchronizers and bounded crossings
     - The bounds stay at 7.35 ns. If the derivative states them as one
       6.25 ns period, the top's share of the ``quiesce`` bound leaves
       0.190 ns and the partition's share 0.656 ns, so the split of 4.35
       and 3.0 ns can move toward the top.
     - A constraint change only.
   * - ``clk_fmt``, formatter, ring
     - Not affected by the sample period.
     - None.

8 What was not checked
======================

Only func mode at the slow corner was timed. Hold at the fast corner and
the typical corner were not timed at 6.25 ns; hold within one clock does
not depend on the period, and the slow-corner hold was the same at both
periods. Shift and capture run at 25 MHz and were not studied. The
crossing bounds, ``rst_n`` and ``quiesce`` were kept at their released
7.35 ns figures, and section 4 gives only what one 6.25 ns period would
leave. The timer reported no pulse-width check in any session, so none
was judged; by its Liberty the SRAM's ``A_CLK`` needs 0.4 ns high against
3.125 ns. The parasitics are run 22's sign-off extraction, without
crosstalk, and nothing was extracted again. The top was timed with the
partition view written for 7.35 ns, and the top's own hand-off views were
not written or checked at 6.25 ns. Power and IR drop at 160 MHz were not
estimated. None of the measures of section 7 was tried.
