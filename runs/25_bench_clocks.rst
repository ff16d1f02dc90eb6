.. ------------------------------------------------------------
.. 25_bench_clocks.rst   testbench periods from plusargs, runs at 6.25 ns
.. ------------------------------------------------------------

=======================================================
Run 25: testbench periods from plusargs, and 6.25 ns
=======================================================

The testbench of release 1.1 (343cc9a) fixed its clock periods as
localparams of 7.35, 7.518 and 40 ns. The sign-off command adds
``+period_ns`` with the first clock's period to every run, but the bench
never read it, so a design file with faster sample clocks was simulated at
7.35 ns all the same. Commit 39b29c0 takes the periods from plusargs and
derives every count and delay that depended on them, and c3464f9 removes a
race between the clocks that a slower ring clock exposed. The design files
and configurations at 6.25 ns are 359dd6d. No RTL was changed.

1 Testbench changes
===================

``+period_ns`` sets the four sample clocks, ``+fmt_period_ns`` the
formatter clock and ``+ring_period_ns`` the ring clock. The old localparams
are the defaults. Every ratio that scales a count is exactly 1.0 at the
default periods, so that each count and delay keeps its old value there.
A wait that covers a latency in another clock's cycles grows with the
ratio of the two periods but is never shortened, since no shorter wait was
tried. A delay that must fall inside a clock's cycle scales both ways. The
items are listed below.

==================================  ==================================  ==========================================
Item                                Release 1.1                         39b29c0 and c3464f9
==================================  ==================================  ==========================================
Clock generators                    localparams                         plusargs, localparams as defaults
Start window after a restart        160 samples                         160 stretched by the ring-to-sample
                                                                        ratio (189 at 6.25 ns)
Buffer fill in ``workload``         160 + 2,700 samples                 start window + 2,700 samples
Overflow wait                       5,436 ``clk_fmt`` cycles            (start window + 5,400) sample periods
                                                                        in ``clk_fmt`` cycles (4,646 at 6.25 ns)
Ring waits for a mark               6, 12 and 16 ``clk_ring`` cycles    stretched by the sample-to-ring ratio
Word, alignment and park limits     12,000 to 400,000 ``clk_fmt``       stretched by the sample-to-formatter
                                    cycles                              ratio
Clock start phases                  0 to 7, 0 to 7 and 0 to 39 ns       scaled with each clock's period
Reset between sample edges,         1.3 ns, 20 to 80 ns                 scaled with the sample period
``test_mode`` fall after reset
Power-on settle, watchdog           200 ns, limit per run               times the largest slowdown of the three
                                                                        clocks (1.0 at 6.25 ns)
Edge predictions of the timed       localparams                         periods given
COMMIT runs
Stop latency lower bound            6 ``clk_fmt`` cycles (45.1 ns)      3 ``clk_fmt`` + 4 ``clk_smp`` cycles
                                                                        (52.0 ns, 47.6 ns at 6.25 ns)
STATUS reads of the COMMIT burst    not checked                         ``dr4_live_config`` fails unless 45
                                                                        sample periods exceed 6 ring periods
Restart of a pair in ``stop_pair``  level of ``afe_clk_stop``           count of its falling edges (c3464f9)
==================================  ==================================  ==========================================

The path from a stop request to ``afe_clk_stop`` runs through two
synchronizer flops, ``stopped``, ``quiesce_done``, ``quiet`` and ``closed``
in ``clk_smp`` and two synchronizer flops and two state registers in
``clk_fmt``, so it is longer than five ``clk_smp`` and three ``clk_fmt``
cycles. The new bound gives up one ``clk_smp`` cycle of that. A temporary
print in the twelve listed runs showed 71.4 ns as the shortest latency at
7.35 ns and 63.9 ns at 6.25 ns. The COMMIT burst reads STATUS at least
every second frame, so the new check in ``dr4_live_config`` holds the
bench to sample periods above 5.33 ns at a 40 ns ring clock. A faster
design needs a new burst, not a weaker check.

c3464f9 came from a run at ``+ring_period_ns=50``, where ``reset`` seed 2
failed with ``ERROR 25137000: pair 3 did not restart``. The run raises a
new stop in the first ``clk_fmt`` cycle after a restart, and with the
slower ring the pair was parked again before the ring write that had
withdrawn the old request returned. ``stop_pair`` looked at the level of
``afe_clk_stop`` after that write and missed the restart.

These stay as they were, with their reasons:

- The AFE's restart 2 to 60 ns after ``afe_clk_stop`` falls, and the
  asynchronous reset pulses, are the AFE's and the board's own times.
- The AFE stops its clock 4 to 50 ``clk_fmt`` cycles after the request,
  within the 56 cycles that the specification (section 4.3) gives.
- The 2,600 cycles before the drain-bound check in ``overflow``, the 2,000
  cycles of the restart limit and the 120 cycles of the ring-request hold
  count ``clk_fmt`` cycles of the stop controller.
- The 5,000 ``clk_fmt`` cycles after the overflow cover the words of each
  track that lie ahead of its gap (256 per track, read in turn), which do
  not depend on the sample clock. At 6.25 ns the buffers drain at 0.40
  word per cycle instead of 0.49, so some words are still buffered when
  the wait ends, and no later check depends on an empty buffer.
- ``model/rdc_track_model.sv`` counts gated clock cycles and holds no
  period, and ``tb/rdc_tb_pkg.sv`` holds no time.

2 Default periods
=================

The twelve listed runs were built with Verilator as the sign-off command
builds them, once from release 1.1's testbench (``git show 343cc9a:...``
into the build folder) and once from c3464f9, and run with
``+period_ns=7.35`` last. The logs were compared line by line, with the
simulator's closing report left out, as summarized below.

========================  =========  ==============  ==========================
Bench                     Runs       Lines compared  Differing lines
========================  =========  ==============  ==========================
39b29c0 against 343cc9a   12 PASS    408             0
c3464f9 against 343cc9a   12 PASS    408             0
========================  =========  ==============  ==========================

Every verdict, FIGURE line and channel or track line is the same. The
closing report differs only in the file name and line of ``$finish`` and
in the wall time, and every run ends at the same simulated time. The
simulator of ``tools/`` (``make sim``) printed the same 408 lines at
c3464f9, plus its warning on the time unit of the SRAM model.

``make channel-figures`` (seeds 121 to 240, 100,000 bits), run once with
39b29c0 and once with c3464f9, gave a ``figures.txt`` equal to the one
made with release 1.1's bench, and the 120 logs agree in all 8,040 lines
each time. The figures are 960 tracks, 94,451,328 compared bits, no bit
error, and lock within 967 outputs (median 207), as in run 17.

3 Sample clocks at 6.25 ns
==========================

At 6.25 ns the eight write sides fill the buffers at 80 M words/s against
the 133 M words/s of the formatter port. The twelve runs of bench c3464f9 were made by
the sign-off command's bench and gatesim checks (``make bench-clocks-pair``
and ``make bench-clocks-top`` with ``CLOCKS_CHECKS=design,bench,gatesim``)
on release 1.1's synthesized netlists and final layouts. Gatesim runs each
run from three random starts and from all ones, with zero delay, on the
synthesized netlist and on the netlist written from the final DEF. At the
partition level all four partitions are the netlist, and at the top level
the partitions are simulated from their RTL. The verdicts are listed below.

=========================  =====  ===========  ===========  ==========  ==========
Run                        RTL    Synth pair   Final pair   Synth top   Final top
=========================  =====  ===========  ===========  ==========  ==========
workload, seed 1           PASS   PASS         PASS         PASS        PASS
reset, seed 2              PASS   PASS         PASS         PASS        PASS
stop_restart, seed 3       PASS   PASS         PASS         PASS        PASS
stop_restart, seed 34      PASS   PASS         PASS         PASS        PASS
stop_restart, seed 32      PASS   PASS         PASS         PASS        PASS
overflow, seed 4           PASS   PASS         PASS         PASS        PASS
registers, seed 5          PASS   PASS         PASS         PASS        PASS
dr1_offsets, seed 6        PASS   PASS         PASS         PASS        PASS
dr3_asperity, seed 7       PASS   PASS         PASS         PASS        PASS
dr4_live_config, 8 9 10    PASS   PASS         PASS         PASS        PASS
dr6_restart_config, 11     PASS   PASS         PASS         PASS        PASS
r21_phase_steps, seed 12   PASS   PASS         PASS         PASS        PASS
=========================  =====  ===========  ===========  ==========  ==========

Each netlist cell stands for four runs, all passed. The logs of every
column print the same figures, given below.

=================  ==========================================================================
Run                Figures at 6.25 ns, each netlist and start
=================  ==========================================================================
workload           ``FIGURE fmt_words_per_kcycle 1000``
overflow           ``words held by the formatter port with fmt_ready low: 8``,
                   ``DISCARD0`` to ``DISCARD3 after the drain bound: 92``
stop_restart 3     5 epochs on each of the 8 tracks, 22 track stops checked for owed words
stop_restart 34    5 epochs on each track, 16 track stops checked
stop_restart 32    5 epochs on each track, 28 track stops checked
=================  ==========================================================================

How each target was checked:

- Throughput. ``workload`` fails unless 1,000 words cross in the first
  1,000 cycles after ``fmt_ready`` rises. The buffers are filled for the
  start window plus 2,700 samples, which does not depend on the period.
- Overflow. With ``fmt_ready`` low for 4,646 ``clk_fmt`` cycles, 5,589
  sample periods, each track writes about 349 words into its 256 words of
  buffer. The run fails unless OVERFLOW reads FF, each track shows exactly
  one gap with 256 to 264 words ahead of it, and the port held 8 words. The
  line on held words is printed only after all eight gaps were found.
  DISCARDk then shows the drain bound reached with the port blocked.
- Stops under load. ``stop_restart`` holds ``fmt_ready`` high and stops
  each pair four times in random order. An epoch begins at each restart,
  and every track counted 5 epochs, the first and four restarts. Each
  checked stop printed the bits delivered against those owed when
  ``quiesce`` arrived (for example ``track 0: stop after 6208 bits, 6208
  owed when quiesce arrived``), so the tracks were running at the stop.

The RTL runs took 26 s together at the partition level and 21 s at the
top in the sign-off command's count (``rtl_simulation_s``), within its
40 s. No run failed at 6.25 ns, so no
design limit was found.

4 Bench check of the sign-off command
=====================================

The bench check holds each clock's applied period to ``period_ns`` of the
design file within 1%. Its records on the design files at 6.25 ns are
listed below.

===================================  =========  ===========================  =======================================================
Target                               Bench      Result                       Item
===================================  =========  ===========================  =======================================================
``make bench-clocks-pair``           c3464f9    PASS, 16 of 16               ``clock/clk_smp``: period_ns is 6.25; the runs
                                                                             applied 6.25 ns
``make bench-clocks-top``            c3464f9    PASS, 20 of 20               ``clock/clk_smp0`` to ``3``: the runs applied 6.25 ns
``make bench-clocks-pair-bad``       343cc9a    FAIL as expected, 15 of 16   ``fail clock/clk_smp: period_ns is 6.25; the runs
                                                                             applied 7.35 ns``
``make bench-clocks-top-bad``        343cc9a    FAIL as expected, 16 of 20   ``fail clock/clk_smp0: period_ns is 6.25; the runs
                                                                             applied 7.35 ns``, the same for ``clk_smp1`` to ``3``
===================================  =========  ===========================  =======================================================

The bad targets take release 1.1's testbench from 343cc9a into
``build/tests/clocks/release_1_1`` and write a design file and a
configuration there that point at it. They pass only if the sign-off
command fails and its report holds a failed ``clock/clk_smp`` item.

5 New checks on bad inputs
==========================

The two new or changed checks of the testbench were seen to fail once:

- Stop latency. With ``rdc_stop_ctrl`` changed in the build folder to leave
  QUIESCE without waiting for ``closed``, ``stop_restart`` seed 3 failed
  with ``ERROR 3955000: afe_clk_stop 1 rose 18.8 ns after the stop request,
  before the tracks could close`` (8 such lines at 7.35 ns, 6 at 6.25 ns;
  bench 39b29c0).
- STATUS reads. ``dr4_live_config`` seed 8 at ``+period_ns=5.0`` failed with
  ``ERROR 341000: a mark in flight lasts 225.0 ns, shorter than the 240.0
  ns between STATUS reads`` (bench 39b29c0).

With the simulator of ``tools/`` at c3464f9, the twelve runs also passed at
sample periods of 5.5, 6.0, 6.5, 8.0 and 10 ns, at formatter periods of 6.5
and 8.5 ns and at ring periods of 30 and 80 ns (those four at 6.25 ns
sample clocks), and at ``+ring_period_ns=50``: 120 runs. ``stop_restart``,
``reset``, ``dr6_restart_config``, ``overflow``, ``workload`` and
``dr4_live_config`` passed with seeds 100 to 119 at 6.25 and 7.35 ns, 240
runs.

6 Not run
=========

The configurations at 6.25 ns judge the design, bench and gatesim checks
only. Timing at 6.25 ns was not run, since the locked limits stay at
7.35 ns and no layout was made for the faster clock. Gatesim has no delay,
so it says nothing about whether release 1.1's layouts meet 6.25 ns.
Coverage, mutants and the deliberate faults were not run at 6.25 ns. The
formatter and ring periods were changed only in the runs of section 5, not
through the sign-off command, whose design files keep 7.518 and 40 ns.

7 Configurations of this run
============================

Release 1.3 removed ``tests/clocks`` and its four make targets, since the
160 MHz grade's own configurations (``signoff/rdc_pair_s160.toml`` and
``signoff/holbeach_rdc_s160.toml``) now apply the 6.25 ns period, and CI
runs their lock, design and bench checks in place of these. The files of
this run are kept here as they were at commit 896d872. The two design
files, ``tests/clocks/rdc_pair_160mhz.json`` and
``tests/clocks/holbeach_rdc_160mhz.json``, were ``designs/rdc_pair.json``
and ``designs/holbeach_rdc.json`` with ``period_ns`` and ``target_ns`` of
the sample clocks (``clk_smp``, ``clk_smp0`` to ``3``) at 6.25 in place of
7.35, and are equal to the grade's ``designs/rdc_pair_s160.json`` and
``designs/holbeach_rdc_s160.json``. The configurations were as follows.

``tests/clocks/rdc_pair_160mhz.toml``::

    # ------------------------------------------------------------
    # rdc_pair_160mhz.toml   rdc_pair bench and gates at 6.25 ns
    # ------------------------------------------------------------
    # For the design, bench and gatesim checks only. The timing limits
    # stay those of the locked file, at 7.35 ns, and are not judged here.

    include = ["signoff/rdc_pair.limits.toml", "signoff/rdc_pair.common.toml"]
    name    = "rdc_pair_160mhz"
    design  = "tests/clocks/rdc_pair_160mhz.json"

    [[macro]]
    name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

    # release 1.1's netlists and layout
    [files]
    synth = "build/rdc_pair/synth/rdc_pair.v"
    def   = "build/rdc_pair/capture/rdc_pair.def"
    gds   = "build/rdc_pair/capture/rdc_pair.gds"

    # ------------------------------------------------------------
    # Modes
    # ------------------------------------------------------------

    [[mode]]
    name = "func"
    sdc  = ["constraints/rdc_pair.func.sdc"]

    [[mode]]
    name = "shift"
    sdc  = ["constraints/rdc_pair.shift.sdc"]

``tests/clocks/holbeach_rdc_160mhz.toml``::

    # ------------------------------------------------------------
    # holbeach_rdc_160mhz.toml   holbeach_rdc bench and gates at 6.25 ns
    # ------------------------------------------------------------
    # For the design, bench and gatesim checks only. The timing limits
    # stay those of the locked file, at 7.35 ns, and are not judged here.

    include = ["signoff/holbeach_rdc.limits.toml", "signoff/holbeach_rdc.common.toml"]
    name    = "holbeach_rdc_160mhz"
    design  = "tests/clocks/holbeach_rdc_160mhz.json"

    [[macro]]
    name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

    # release 1.1's partition, with the report of its own run at 6.25 ns
    [[macro]]
    name   = "rdc_pair"
    lef    = "build/rdc_pair/views_capture/rdc_pair.lef"
    gds    = "build/rdc_pair/capture/rdc_pair.gds"
    lib    = { slow = "build/rdc_pair/views_capture/rdc_pair_slow.lib", typical = "build/rdc_pair/views_capture/rdc_pair_typ.lib", fast = "build/rdc_pair/views_capture/rdc_pair_fast.lib" }
    report = "build/tests/clocks/rdc_pair/report.json"

    [platform]
    lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

    # release 1.1's netlists and layout
    [files]
    synth = "build/holbeach_rdc/synth/holbeach_rdc.v"
    def   = "build/holbeach_rdc/capture/holbeach_rdc.def"
    gds   = "build/holbeach_rdc/capture/holbeach_rdc.gds"

    # ------------------------------------------------------------
    # Modes
    # ------------------------------------------------------------

    [[mode]]
    name = "func"
    sdc  = ["constraints/holbeach_rdc.func.sdc"]

    [[mode]]
    name = "shift"
    sdc  = ["constraints/holbeach_rdc.shift.sdc"]

``make bench-clocks-pair`` and ``make bench-clocks-top`` ran ``signoff
run`` on these with ``--only design,bench`` (``CLOCKS_CHECKS``) and
``--out build/tests/clocks/LEVEL``. The bad inputs
(``make bench-clocks-pair-bad`` and ``make bench-clocks-top-bad``) took
``tb/holbeach_rdc_tb.sv``, ``tb/rdc_tb_pkg.sv`` and
``model/rdc_track_model.sv`` from 343cc9a by ``git show`` into
``build/tests/clocks/release_1_1``, copied each design file there with
its ``tb/`` and ``model/`` paths pointed at those copies, and each
configuration with its ``design`` pointed at that copy, ran ``signoff run
--only design,bench`` on it, and passed only where the run failed and its
``report.json`` held a failed ``clock/clk_smp`` item (section 4).
