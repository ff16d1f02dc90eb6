.. ------------------------------------------------------------
.. 44_load_registers.rst   LOAD registers across a pair reset
.. ------------------------------------------------------------

=========================================================================
Run 44: LOAD registers across a pair reset, every grade laid out again
=========================================================================

1 Fault
=======

A COMMIT of track 6 whose stop followed 484 ns after the COMMIT landed
left LOAD_SAMPLE, LOAD_WORD and LOAD_BIT at 0, while parked and after
the restart, in every grade. The station took the loader's mark record
into the LOAD registers on the ``clk_ring`` edge after the synchronized
toggle changed, qualified by ``configured`` as sampled two edges before.
The stop controller's RESET step clears the record, its toggle and
``configured`` together, and for a mark completed in the last words
before the stop it fell 80 to 100 ns after the toggle, between the two
edges. The crossing's reason in the partition's sign-off configuration
("mark record, unchanged until the next mark") did not hold across a
pair reset.

2 Test
======

The testbench's new run ``load_stop`` (commit 2ad9dc7) gives every track
a mark, then makes 56 COMMITs of new settings, each followed by a stop of
its pair at a delay spread over 200 to 900 ns after the COMMIT lands
(equal steps moved by a random fraction of a step, in random order). It
reads the five LOAD registers while the pair is parked and about 5 us
after the restart, and accepts only the values from before the COMMIT or
the mark of that COMMIT, which the model predicts. The other track's
LOAD registers must not change, and both outcomes must be seen.

On release 1.5's RTL the run failed::

    track 3: LOAD registers 0000000000 while parked, stop 504.5 ns after the COMMIT landed; expected 03e9090040 from before the COMMIT or 05d807005f of its mark

Seed 13 read zeros at 5 of its 56 stops, the first at the 26th; seeds 1
to 70 failed but one, and the low-power grade's RTL failed seeds 1 to 14.
The zeroed stops fell 440 to 590 ns after the COMMIT, where its mark
completes. One run takes about 3 s in Verilator. The listed runs stay
twelve, so the three ``stop_restart`` seeds run as one list, as the
STATUS[3] configurations already did.

3 Mend
======

The first mend (commit 59da471) gave each track a 36-bit stage: the
record is taken into it on the toggle change while ``configured_sync``
is 1, and moves to the LOAD registers three ``clk_ring`` edges later
only if ``configured_sync`` read 1 at each of them. The last of these
reflects a sample taken one edge after the stage was loaded, so a record
taken during or after a reset is dropped. ``load_stop`` passed, but the
78 flops and their enable multiplexers took the partition's placed
utilization over the floorplan check's band::

    FAIL  utilization                  61.8% (band 55 to 61%), cells 349361 um2, core 374.88 x 1508.22 um

(160 MHz grade; 61.2% at 136 MHz and 61.6% in the low-power grade). The
mend as built (commit 6dd9b2f) shares one stage between the two tracks:
a toggle change waits while the stage holds the other track's record,
track 0 first. The stage, the LOAD registers, and each track's six
coefficient registers and asperity threshold load behind
``rdc_clock_gate`` cells, with ``scan_en`` as test enable, in place of
their enable multiplexers.

=================================  ===========  ===========  ===========
Placed utilization (scan stitch)   136 MHz      Low-power    160 MHz
=================================  ===========  ===========  ===========
Release 1.5                        60.0%        60.5%        60.7%
Stage per track                    61.2%        61.6%        61.8%
Shared stage, clock gates          60.1%        60.7%        60.9%
=================================  ===========  ===========  ===========

4 Layout
========

Every level of the three grades was laid out again from synthesis. The
136 MHz top's last repair stage then stopped on the placement check::

    [WARNING DPL-0004] Placed in rows check failed (1).
     hold11810
    [ERROR DPL-0033] detailed placement checks failed during check placement.

``hold11810``, a hold buffer of the final stage at the top row
(y 1598.94 um) that the repair kept, stood at y 1602.72 um, above the
last row. The stage puts each kept cell back with its location first and
its orientation second, and the repair had flipped this one, so setting
the orientation moved its origin by a row. The orientation is now set
first, in the last repair stage and the capture stage alike (commit
e3f65cb); layouts where no kept cell was flipped do not change.

The flow's figures of each level's last stages, with the kit's library
(slack in ns, setup at the slow corner and hold at the fast one, every
mode the stage times):

=============================  =========================================  ==========================================
Level and grade                Last repair stage                          Last stage after it
=============================  =========================================  ==========================================
``rdc_pair``, 136 MHz          +0.853 / +0.045, nothing repaired          capture ECO: 198 delay cells, capture
                                                                          hold -0.241 to +0.045
``holbeach_rdc``, 136 MHz      +0.106 / -0.227 (shift, ``wbus_out``) to   capture ECO: 37 delay cells, capture
                               +0.106 / +0.079, 506 cells added           hold -0.017 to +0.041
``rdc_pair``, low-power        +0.809 / +0.046, nothing repaired          none
``holbeach_rdc``, low-power    +0.448 / +0.040 to +0.419 / +0.121 (hold   none
                               margin 0.12), 1,139 cells added
``rdc_pair``, 160 MHz          +0.054 / +0.046 to +0.067 / +0.053 (setup  STATUS[3]: 14 spare cells, 35 nets
                               margin 0.06), 56 cells added               rerouted, +0.062 / +0.053 before and after
``holbeach_rdc``, 160 MHz      +0.301 / +0.100, nothing repaired          none
=============================  =========================================  ==========================================

5 Sign-off
==========

Each configuration's figures were recorded first by a run of the
checks that make them (``--only ... --record``), then the whole run was
made with ``--release``. The partition and top runs of one grade went
side by side with another grade's at times, seven jobs each, since one
after another did not fit the session.

==============================  ========  ==============================  =========  =========  ===========
Configuration                   Commit    Verdict                         Setup      Hold       Power
==============================  ========  ==============================  =========  =========  ===========
``rdc_pair_eco``                2fb1c57   SIGNOFF PASS, 31 passed         +1.162     +0.075     35.37 mW
``holbeach_rdc_eco``            e805068   SIGNOFF PASS, 33 passed         +0.176     +0.071     166.66 mW
``rdc_pair_lp``                 ca0f5c7   SIGNOFF PASS, 30 passed         +1.146     +0.086     26.66 mW
``holbeach_rdc_lp``             5a9e2ea   SIGNOFF PASS, 32 passed         +0.604     +0.145     129.99 mW
``rdc_pair_s160``               3a22b2c   SIGNOFF PASS, 30 passed         +0.160     +0.097     40.19 mW
``holbeach_rdc_s160``           a459006   SIGNOFF PASS, 32 passed         +0.352     +0.027     187.22 mW
``rdc_pair_s160_status``        596137d   FAIL: electrical, 30 passed     +0.160     +0.097     40.19 mW
``holbeach_rdc_s160_status``    n/a       not run                         n/a        n/a        n/a
==============================  ========  ==============================  =========  =========  ===========

Two tops failed before their layouts were mended. ``holbeach_rdc_lp``
failed ``electrical`` at commit 3a22b2c::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_buffer2.u_ram.u_macro/A_DIN[2] 0.6454 ns (at most 0.5952)

The pin was driven by ``hold14550``, an ``sg13g2_buf_1`` of the last
repair stage's hold repair. The stage now runs ``repair_design`` after
the hold repair at this top (commit ac6808d): one slew violation, 20
cells resized and 20 buffers added on 16 nets. The record run of
``holbeach_rdc_s160`` failed ``slack``::

    fail hold/shift/typ_1p20V_25C: -0.034731 ns (at least 0), afe_sample0[7] to u_pair0/afe_sample[7]; 8 of 5592 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.034574 ns (at least 0), scan_in[0] to u_buffer0.u_wr.u_rd_ptr_sync.stage_q[1][7]$_DFF_PP0_/SCD; 10 of 5592 endpoints miss

The stage had read +0.100 ns at the slow and fast corners and repaired
nothing; it does not time the typical corner. It now repairs hold to
0.12 ns at this top too (commit 8391036): 950 hold buffers, flow setup
+0.301 ns and hold +0.123 ns. The STATUS[3] change's partition failed
one item::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_station.addr_q[5]$_DFFE_PN0P_/Q 9 (at most 8)

in every mode and corner. The change's mux cells take ``addr_q[5]`` as
a load, and on the new base the register already drives 8 pins. No mend
was made in this run, and the change's top was not signed off.

In every passing run ``rtl``, ``equiv``, ``gatesim`` (22 of 22),
``bench`` (``load_stop`` included), ``faults`` (4 of 4 and 9 of 9),
``coverage`` and ``mutants`` passed; each partition's mutant check kept
one control survivor, the loader's ``done_seen_q`` with ``gate_enable``
inverted, which no listed run tells apart.

6 Own checks
============

On the final layouts, with the sign-off runs' parasitics (the
low-power and 160 MHz tops' from their record runs, whose extraction the
whole runs repeat), in ns:

=====================================  ================  ================  ================
Check                                  136 MHz           Low-power         160 MHz base
=====================================  ================  ================  ================
Flat setup / hold, kit's library       +0.084 / +0.040   +0.466 / +0.050   +0.143 / +0.091
Flat setup / hold, sign-off's library  +0.158 / +0.071   +0.662 / +0.043   +0.392 / +0.117
Recovery / removal, flat               +1.577 / +0.252   +1.232 / +0.261   +0.357 / +0.297
Worst skew, flat                       0.535 (clk_smp0)  0.512 (clk_fmt)   0.392 (clk_ring)
Reset domains                          15,347 registers  15,515 registers  15,419 registers
Scan shift, four-state reset run       pass, pass        pass, pass        pass, pass
Floorplan, utilization placed          60.1%             60.7%             60.9%
Strict antenna deck, pair / top        178.1 / 197.5     195.5 / 198.2     172.7 / 199.8
Hand-off views                         PASS              PASS              not run
=====================================  ================  ================  ================

The capture check's bad input (``make check-flat-capture-bad``) failed
on the 136 MHz layouts before the capture ECO, as it must.

7 What stays open
=================

- The STATUS[3] change on the new 160 MHz base fails the fanout limit
  at ``u_station.addr_q[5]``, and the change's top was not signed off.
- The 136 MHz top's setup fell to +0.176 ns on the sample inputs, which
  carry hold delay cells; the cause in the new partition views was not
  analysed.
- The partitions' control mutant survivor (``done_seen_q``) has no test.
- The last repair stage of the low-power and 160 MHz tops was not run
  again on its own output (``make eco-pass-through``) after the slew
  repair and the hold margin were added.
- The listed runs take 46 s (85 s with the STATUS[3] run) against the
  bench check's 40 s guide.
- ``make signoff`` was not run whole from a fresh clone.
