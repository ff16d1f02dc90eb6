.. ------------------------------------------------------------
.. 31_grade_s160_layouts.rst   both levels laid out for 6.25 ns
.. ------------------------------------------------------------

====================================================================
Run 31: the 160 MHz grade laid out, three tries at the top
====================================================================

Release 1.3 adds the 160 MHz grade (``s160``): the same RTL, model,
testbench, outline, partition placements, SRAM column and pin sides as
the 136 MHz grade, with both levels synthesized, placed, clock-tree
synthesized and routed again for 6.25 ns sample clocks (specification,
section 14). This run built the grade with ``make ... GRADE=s160`` from
the scripts of commit a15aad3 (the flow) and 22fc581 (the constraints),
on 4 threads, and judged each try at placement and global route. Slack
in this record is the flow's, with the kit's cell library (revision
0.1.4) and the flow's extraction, unless it says sign-off. The sign-off
runs of the final layouts are run 32.

1 Synthesis and first placements
================================

Synthesis for 6.25 ns gave 17,422 cells at the partition (3,163
registers; 17,427 at 7.35 ns) and 7,588 at the top. Its estimate missed
the clock by 0.10 ns at the partition, on ``word_q`` to ``trk0_word``,
whose output budget it counts from before the tree; after placement that
path has +0.609 ns.

The first placement of each level, timed with ideal clocks and wires
estimated from the placement (``make classes-pair`` and ``make
classes-top``, ``scripts/placement_classes.tcl``, the classes of run 27),
had no failing endpoint. The partition's worst classes (9,772
endpoints, 35 classes):

=====================================  =========  ======  ===========================================
Class                                  Endpoints  Worst   Worst path
=====================================  =========  ======  ===========================================
partition outputs                      67         +0.609  ``word_q[54]`` to ``trk1_word[22]``
scan outputs                           5          +0.683  ``word_q[6]`` to ``scan_out[1]``
rdc_timing                             238        +0.703  ``frequency[0]`` to ``delta[24]``, track 1
resets                                 3,163      +0.713  ``rst_smp_n`` to ``word_q[42]``
scan chains                            3,163      +0.728  ``scan_in[2]`` to ``word_q[55]``
rdc_viterbi                            156        +0.777  ``parity`` to ``bit_value``, track 1
sample inputs                          12         +0.786  ``afe_sample[10]`` to ``sample_q[4]``
rdc_fir                                170        +0.812  ``history[3][1]`` to ``pair_sum[1][13]``
rdc_interp                             188        +0.888  ``tap_b[1]`` to ``product_b[14]``, track 0
rdc_asperity                           28         +0.988  ``y_sum[1]`` to ``y_sum[12]``
rdc_gain                               100        +1.010  ``y[1]`` to ``gain[11]``
=====================================  =========  ======  ===========================================

The top's (8,366 endpoints, 15 classes), with the partition's final
views; with the first try's views the worst was +1.429 ns in ``top
clk_fmt``:

=====================================  =========  ======  ===========================================
Class                                  Endpoints  Worst   Worst path
=====================================  =========  ======  ===========================================
sample inputs                          48         +1.348  ``afe_sample3[2]`` to ``u_pair3/afe_sample[2]``
top clk_fmt                            1,311      +1.425  SRAM ``B_DOUT[0]`` to ``capture_q[0]``
resets                                 2,679      +1.689  ``gen_smp[3]`` synchronizer to ``u_pair3/rst_smp_n``
formatter and bus inputs               231        +1.843  ``fmt_ready`` to ``data_q[28]``
synchronizers and bounded crossings    392        +1.857  ``quiesce_q`` to ``u_pair0/quiesce``
partition to top                       89         +1.897  ``u_pair0/trk1_word_valid`` to ``wr_ptr_q[7]``
=====================================  =========  ======  ===========================================

The first placements stand as the grade's final ones: every later change
was to the clock tree and the order in which the top reads its
constraints.

2 The partition
===============

First try. The tree, built with func, shift and capture loaded, kept to
one buffer family (``CTS-0934``: "Sign-off wants the ways from a clock to
its registers alike ... -buf_list names other cells", ``CTS-0946``:
"These families add 39 % to the latency"): ``clk_smp`` latency 1.737 to
1.772 ns against 1.219 to 1.261 ns in the 136 MHz grade, with 12
buffers on ``clk_ring`` to match it. Global route +0.360 ns setup, hold
+0.042 ns in all six mode and corner scenes; the last repair stage found
nothing to repair (setup +0.299 ns, hold +0.045 ns) and passed the
database through. The sign-off command's timing alone gave +0.350 ns and
+0.071 ns. The partition was fine on its own, but its later tree asked
0.21 ns more hold of the top at its ``afe_sample`` pins at the fast
corner (the view's hold arc 0.59 against 0.38 ns in release 1.1), which
the top's third try below traced.

Second try (commit a15aad3). The tree is given the cells that the
136 MHz grade's tree used (``-buf_list``, inverters and buffers): latency
1.258 to 1.284 ns, 8 buffers on ``clk_ring``. Global route +0.009 ns,
hold +0.021 ns. The last repair stage opened on -0.036 ns setup, added
120 cells and resized 10, and closed at +0.006 ns setup and +0.063 ns
hold in every mode at both corners. Its worst class is ``sample
inputs``: each ``afe_sample`` bit passes its port buffer, a delay cell
for capture-mode hold, and lands on a register behind the track's clock
gate, within 1.262 ns of the budget. The next class, ``rdc_viterbi``,
has +0.153 ns.

By the closing rule of design review S160-2 the partition is closed: its
flow setup slack with the kit's library, from which its views are
written, is +0.006 ns. Its slow view carries a ``clk_smp`` minimum
period of 6.097 ns (6.167 ns in release 1.1).

3 The top
=========

First try. The top's clock tree stage read its functional and shift
constraints before it defined its scenes, as the 136 MHz grade's does,
and propagated only the functional clocks. With capture and shift
propagated after that, the port delays of the three modes took their
reference registers from an unfinished timing graph, and hold repair
met a worst of -2.126 ns at the start, inserted 2,065 hold buffers
(1,193 in the 136 MHz grade) and stopped at -0.627 ns on
``u_pair3/afe_sample[9]`` (``RSZ-0064``, and ``RSZ-9487``: "setup repair
did not win the slack back"). Global route: setup -0.674 ns, capture hold
-0.069 ns slow and -0.147 ns fast. The last repair stage opened on
-1.220 ns, added 185 cells and resized 393, and stopped at -0.306 ns
(``eco: timing still fails after the repair``). The worst paths: the 48
``afe_sample`` bits, each with up to 1.6 ns of hold buffers, and four
``scan_out`` outputs.

Second try. In the grade the top now defines its scenes first, then reads
the three modes' constraints, then propagates every mode's clocks, as the
partition's scripts do. Hold repair at the tree inserted 1,486 buffers;
global route +0.023 ns. The stage opened on -0.490 ns, added 27 cells and
resized 51, and stopped at -0.162 ns. The routed layout's worst paths
were two classes:

- ``sample inputs`` to ``u_pair3``, -0.490 ns: 1.3 mm of wire from the
  west edge in 0.9 ns, and nine hold buffers (1.0 ns at the slow corner).
  The hold they serve is shift mode's at the fast corner: the input's
  minimum delay of 0 counts from the mean arrival of the one test clock
  at the top's registers, 0.507 ns, while the partition's view asked the
  sample at its pin until 1.025 ns (pin 0.418 ns, hold arc 0.607 ns). In
  release 1.1 the same check read 0.652 ns and 0.727 ns, and the top
  needed no hold buffer there.
- ``top clk_fmt``, -0.421 ns: ``u_fmt_port.stage_track_q`` to
  ``skid_q``, four long wires with single-drive repeaters; the 136 MHz
  grade's same path has two.

Third try, with the partition's second try. The hold arc at the
partition's sample pins fell with its tree's latency, and the top
inserted 1,094 hold buffers at the tree. Global route +0.278 ns setup,
+0.100 ns hold in all six scenes. The stage opened on +0.001 ns setup and
-0.080 ns hold in shift mode at the slow corner, added 104 cells and
resized 174, took two routing rounds for three antenna faults, and closed
at +0.001 ns setup and +0.015 ns hold in every mode at both corners. The
sign-off command's timing alone gave +0.051 ns setup and +0.119 ns hold
at the top, and +0.158 ns and +0.097 ns at the partition (run 32).

No path of the grade is left open, so no RTL change is proposed. The
thin flow margins are listed in run 32 with the sign-off figures.

4 The last repair stage on a database that meets timing
=======================================================

``make eco-pass-through GRADE=s160`` (commit 88b1afd) copies each level's
``7_eco`` database and its parasitics to a folder of its own and runs the
stage again from them. Both levels passed::

    eco: before  setup   0.001 ns (func_slow), hold   0.026 ns (shift_fast), every mode at both corners
    eco: no setup or hold violation in any mode at either corner
    eco pass-through rdc_pair: PASS  nothing repaired; .def .v .pg.v .func.sdc .shift.sdc .capture.sdc
      written unchanged, the constraints but for the registers that port delays take as reference
      (0 func lines name another)
    eco pass-through holbeach_rdc: PASS  ... (670 func lines name another)

The DEF and both netlists came out byte for byte equal. The written
constraints differ at the top only in the register that each port delay
takes as its reference, which the mean clock arrival picks from the
parasitics that the session read (the routed layout's the first time,
the repaired one's here). ``make eco-pass-through-bad`` gives the stage a
hold margin of 0.3 ns that the partition does not meet; the stage then
added 3,919 cells and the comparison failed as it should::

    eco pass-through rdc_pair: FAIL  rdc_pair.def differs from the stage's first output
    eco-pass-through-bad: PASS  the comparison fails where the stage repairs

5 The 136 MHz grade
===================

With the changed scripts, the 136 MHz grade was rebuilt in the working
build folder in the order of ``make signoff`` (partition, its routed
views, top, capture ECO). All six final DEFs (``final``, ``eco`` and
``capture`` of both levels) came out byte for byte equal to those of
runs 22 and 24. A rebuild that skipped the partition's routed views and
took its placed views into the top gave a different top, which ``make
signoff``'s order does not do. ``make check-sdc-136`` showed the 136 MHz
grade's constraints, written back by the timer, equal to release 1.2's
in all three modes at both levels (374, 356, 374, 1,366, 1,283 and 1,533
lines); ``make check-sdc-136-bad``, which reads them in the 160 MHz
grade, failed on both functional files.

Pictures: ``runs/rdc_pair_s160_routed.png``,
``runs/holbeach_rdc_s160_routed.png``, and the top's last global route
over the floorplan, ``runs/holbeach_rdc_s160_congestion.png`` (one
vertical track over on one gcell edge).
