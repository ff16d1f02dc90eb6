.. ------------------------------------------------------------
.. 38_release_1_4.rst   release bars of the change, 136 MHz rebuild
.. ------------------------------------------------------------

=========================================================================
Run 38: release 1.4's sign-off runs
=========================================================================

1 The STATUS[3] change
======================

Each configuration of the change had its figures recorded first by a run
of the checks that make them, and was then run whole with the release
bars, one whole run at a time.

The partition's first whole run failed two checks::

    FAIL  faults       0 of 4 items passed, 593 s
            fail dr3_residual_at_equalizer: no item of bench:run/test=dr3_asperity,seed=7 went from pass to fail
    FAIL  record       14 of 15 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The faults are planted in the checkout's RTL, while the change's
configuration reads the patched copy under ``build/s160/status/src``, so
no fault reached the bench. The faults now stand in their own include
files (``signoff/rdc_pair.faults.toml``, ``signoff/holbeach_rdc.faults.toml``)
for the configurations that read the checkout's RTL, and the change's
configurations list them with ``build = "make status-source GRADE=s160"``,
which makes the copy again from the faulted RTL; the faults check alone
then caught 4 of 4 in 934 s. The missing figure comes from the
``constrained`` check, which the recording run had left out; it was
recorded on its own. Before that, the design check had failed on 13
bench runs, over the command's 12: the change's lists run the three
``stop_restart`` seeds as one run (the bench takes a seed list), which
keeps the same seeds and adds ``status_commit``.

``signoff run signoff/rdc_pair_s160_status.toml -j 8 --release`` at commit
c012b13 (31 minutes)::

    PASS  frozen       7 of 7 items passed, 66 s
    PASS  faults       4 of 4 items passed, 684 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rdc_pair_s160_status: 31 passed; not applicable: macros, rebuilt, levels

``signoff run signoff/holbeach_rdc_s160_status.toml -j 8 --release`` at
commit 32ec373 (41 minutes)::

    PASS  faults       9 of 9 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS holbeach_rdc_s160_status: 33 passed; not applicable: rebuilt

The top's figures are the base's: setup +0.086 ns, hold +0.014 ns (shift,
fast, at ``u_pair2``'s sample input), IR drop 0.56%, power 188.4 mW, the
partition pins' minimum period unchanged at 6.162 ns; its frozen table
(start: the base's final netlist) kept ports, netlist, clock tree and
logic, and its ``levels`` check read the changed partition's PASS.
Coverage of the patched RTL is 96.1% and 95.2% in the partition and
97.2% and 95.9% at the top.

The change's frozen table kept ports, pins, pin order, outline,
placement, base layers and clock tree, with no cell added, removed,
resized or moved and 36 nets rerouted. ``equiv`` proved all 3,163
registers' next states equal to the patched RTL's synthesis, the reply
register ``u_station.ring_out[3]`` among them, and ``rtl`` passed against
the patched RTL with the same 101 of 9,566 compare points on random
cycles as the base.

2 The 136 MHz grade
===================

With release 1.4's scripts, the 136 MHz grade was rebuilt from synthesis
in the working checkout (``make synth-pair route-pair eco-pair gds-pair
views-pair capture-pair synth-top route-top eco-top gds-top views-top
capture-top``). Its six final DEFs are byte for byte those of run 33:

==============================================  ==============
DEF                                             MD5, first 12
==============================================  ==============
``rdc_pair/final``, ``rdc_pair/eco``            320fff15155e
``rdc_pair/capture``                            bd0618970750
``holbeach_rdc/final``, ``holbeach_rdc/eco``    83300a0f67fb
``holbeach_rdc/capture``                        4d0d90344fba
==============================================  ==============

Both of its ECO configurations, unchanged but for the faults' new
include file, then passed the release bars on these layouts, with every
figure within the record of run 29::

    signoff run signoff/rdc_pair_eco.toml -j 8 --release       (commit 6e79af4, 26 minutes)
    SIGNOFF PASS rdc_pair_eco: 31 passed; not applicable: macros, rebuilt, levels
    signoff run signoff/holbeach_rdc_eco.toml -j 8 --release   (commit af1f3c0, 41 minutes)
    SIGNOFF PASS holbeach_rdc_eco: 33 passed; not applicable: rebuilt

3 Not run
=========

``make signoff`` and ``make signoff GRADE=s160`` were not run whole from a
fresh clone of release 1.4; each takes about two hours. Their steps were
run one by one in the working checkout as listed above, and the grade's
``rtl`` check in fresh clones (run 35). CI (``.ci/run`` on a clean clone
of commit c012b13 with an empty HOME) passed 17 of 17 steps in about 14
minutes.
