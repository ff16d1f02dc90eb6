.. ------------------------------------------------------------
.. 43_lp_signoff.rst   low-power grade: sign-off, own checks, clone
.. ------------------------------------------------------------

=========================================================================
Run 43: the low-power grade signed off
=========================================================================

1 Partition
===========

The figures were recorded first by a run of the checks that make them
(``--only size,placement,routing,parasitics,slack,sdc,exceptions,power,
bench,constrained --record``), then ``signoff run
signoff/rdc_pair_lp.toml --release -j 5`` at commit a1c8310::

    PASS  faults       4 of 4 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rdc_pair_lp: 30 passed; not applicable: frozen, macros, rebuilt, levels

Setup +1.096 ns, hold +0.080 ns (fast, every mode), IR drop 0.070%, power
26.74 mW against the 30.9 mW goal; ``rtl`` proved 3,098 of 3,196 register
next states and all 76 outputs equal to the grade's RTL with no difference
in 64 random runs, ``equiv`` all 3,185 registers against its synthesis;
coverage 96.3% of lines and 95.4% of branches; mutants 30 of 30 and 20 of
20; the DR-3 fault, planted in ``rtl/lp/rdc_track.sv``, and the three
others caught.

2 Top
=====

The top's first run with the release bars failed one item::

    FAIL  faults       8 of 9 items passed, 1084 s
            fail dr3_residual_at_equalizer: no item of bench:run/test=dr3_asperity,seed=7 went from pass to fail

The top's faults were those of the released grade, whose DR-3 patch
changes ``rtl/pair/rdc_track.sv``, which the grade does not read. The
grade's top now includes ``signoff/holbeach_rdc_lp.faults.toml`` with
the partition's grade patch (commit d7b1eed). The second run passed::

    PASS  faults       9 of 9 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS holbeach_rdc_lp: 32 passed; not applicable: frozen, rebuilt

with setup +0.310 ns, hold +0.113 ns and power 129.62 mW (goal
146.7 mW), 22.32 mW of it the top's own logic (22.8 mW, design review
LP-4). The mutants check caught 26 of 30 and 19 of 20 (limits 85% and
70%); its survivors were 11, 17 and 101, the top's known ones (release
1.2's 10, 16 and 99, proved in run 28), and two new ones that were not
analysed: 1, ``u_interp.tap_c`` never reset, and 31, an asperity head
entry's decision bit never reset.

The own flat clock check then failed on that layout::

    clk_fmt   slow     1650          0     1.668         -   0.763     2.081    0.7    2.7  FAIL
    flat timing: FAIL  1 findings, reports in build/lp/checks/clocks

The gate and the tree behind it put each buffer's capture registers about
0.6 ns after their SRAM's ``B_CLK``, which the read subtree still drove
at its root (1.205 to 1.322 ns, against 1.564 ns for the earliest
register). The top's clock tree stage now delays each ``B_CLK`` by
``sg13g2_buf_2`` stages until it arrives within half a stage of its
capture registers' mean, 5 to 7 stages each (commit 0c4c0cb), where a
gated capture register exists; the released grades' trees are unchanged
and the 160 MHz grade's top DEFs rebuilt byte for byte. With the flow's
extraction the top's ``clk_fmt`` sinks then spanned 1.564 to 1.975 ns,
and the last repair stage read setup +0.344 ns and hold +0.069 ns and
repaired nothing.

That layout passed its sign-off with the release bars (commit 0c4c0cb:
32 passed, setup +0.405 ns, hold +0.098 ns, power 129.77 mW), and the own
flat clock check then held ``clk_fmt`` to a skew of 0.396 ns, but the flat
timing check failed one item::

    shift  fast      18.870       0.000       0    -0.009           -    some

at the write-data bus outputs (``wbus_out[63]`` from
``u_wbus_rank2_c1.q[27]``, clock at 0.640 ns, against the flat port
reference in ``u_pair2`` at 0.878 ns, kit library, fast corner). The
partitions' trees are deeper in this grade (the entry gates), so the flat
port reference, the mean arrival over all registers, lies up to 0.24 ns
after the top's own, and the bus outputs, whose registers are among the
top's earliest, kept 0.078 ns less hold than the last repair stage's own
reference showed (+0.069 ns). The release 1.4 layout of this grade had
held +0.016 ns there. The top's last repair stage now repairs hold to
0.12 ns in this grade (commit 0c96aa7): it added 965 delay cells and
resized 213, with setup +0.341 ns in the flow, and the flat check with its
own extraction then read +0.056 ns of hold in every mode. The figures were
recorded again (commit 9f42100) and the top signed off again:

``signoff run signoff/holbeach_rdc_lp.toml --release -j 8`` at commit
9f42100::

    PASS  faults       9 of 9 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS holbeach_rdc_lp: 32 passed; not applicable: frozen, rebuilt

Setup +0.402 ns, hold +0.131 ns at the fast corner and +0.361 ns at the
slow one in every mode, IR drop 0.53%, power 129.95 mW (goal 146.7 mW),
of which the top's own logic is 22.65 mW by ``flow/common/power_units.py``
(22.8 mW, LP-4): 0.33 mW more than the first layout's, for the hold delay
cells and the B_CLK stages. Coverage 97.2% and 96.1%, mutants 26 of 30
and 19 of 20, faults 9 of 9.

3 Own checks
============

On the final layouts (partition at a1c8310, top at 9f42100), with the
sign-off runs' parasitics:

======================================  =======================================
Check                                   Result
======================================  =======================================
Flat timing, kit library                setup +0.365 ns, hold +0.051 ns in every
                                        mode, recovery +1.275, removal +0.222 ns
Flat timing, sign-off library           setup +0.473 ns, hold +0.060 ns
Skew and insertion, flat                worst skew 0.577 ns (``clk_smp2``),
                                        insertion 2.968 / 2.858 / 2.076 ns
Hold at the partition pins              pass
Shift paths between clock ports         pass
Reset domains                           15,355 registers on 6 synchronizers
Scan shift                              5 and 6 chains, 3,201 and 15,355 flops
Four-state reset run                    pass
Floorplan, both levels                  22 and 27 items, spare reach 134.8 and
                                        357.4 um, utilization 60.5% placed
Spare groups' bad input                 each spare item fails
Last repair stage on its own output     nothing repaired at either level
Strict antenna deck                     worst 180.5 / 198.9 (limit 200)
Hand-off views                          PASS, LEF and DEF agree, port slack
                                        within tolerance
Clock-pin slew report                   159.9 ps in the partition, 165.4 ps
                                        at the top's flops
======================================  =======================================

4 Fresh clone
=============

``make signoff GRADE=lp`` (``SIGNOFF_JOBS=6``) from a fresh clone of
commit 9f42100 at ``/work/fresh-lp-release-1-5``, with an empty build
folder, passed all 13 steps: the partition's sign-off gave SIGNOFF PASS
(30 passed, 1,491 s) and the top's SIGNOFF PASS (32 passed, 1,931 s),
both with the figures above; both levels' final DEFs are byte for byte
the signed-off ones (partition 426b49811b38, top 034943caa080); the own
checks gave the same flat figures (setup +0.365 ns, hold +0.051 ns), and
scan shift, the four-state reset run, the floorplan checks, the strict
antenna deck and the hand-off views' check passed. Two earlier fresh
clones of the grade (commits
51a293f and 0c4c0cb) were stopped when the top's configuration and
layout changed; the first had passed the partition's sign-off too.

5 What stays open
==================

The partition's clock-pin slew at the asperity entries, the two new
mutant survivors, the measures that were not built and the judging of
each measure on the routed layout are listed in the README. In a working
checkout, ``make route-top`` of the 136 MHz grade after the partition's
synthesis has run again rebuilds the top against the partition's placed
views; ``make signoff`` builds the partition's routed views first, and
with it the 136 MHz grade's six final DEFs rebuilt byte for byte with
this release's scripts, as did the 160 MHz grade's.

