.. ------------------------------------------------------------
.. 42_lp_measures.rst   low-power grade: measures, layouts and power
.. ------------------------------------------------------------

=========================================================================
Run 42: the low-power grade's measures and first layouts
=========================================================================

1 What was built
================

The measures of specification section 16.8 were taken in the order of
their expected saving, and stopped once the goals were met with room:

============================================  ================  ============  ======================
Measure                                       Level             Expected mW   Built
============================================  ================  ============  ======================
1, asperity lines as gated circular buffers   ``rdc_pair``      6.9           yes (``rtl/lp``)
1b, held settings, status words, counters     ``rdc_pair``      3.9           no
1b, SRAM read capture behind gates            ``holbeach_rdc``  2.5           yes (``rtl/lp``)
1b, SRAM write registers and skid entries     ``holbeach_rdc``  3.8           no
1b, stop timers and discard counts            ``holbeach_rdc``  0.6           no
2, clock trees without size-16 cells          both              0.3 / 0.2     yes (``cts.tcl``)
3, synthesis for area, power recovery stage   both              0.15 / 0.1    no
============================================  ================  ============  ======================

Synthesis for area was tried on the partition and gave the same netlist
as the default mapping. Synthesis's own clock gating (at least 8 bits an
enable) was tried on both levels: it gated 2,172 bits of the partition,
mostly on the sample-valid enable that is nearly always true, and cut
its cell area by 11%, which would have put the placed partition below
its 55% band; at the top it found no enable of 8 bits. It is not used.

2 Layouts
=========

Each level was laid out with the grade's flow (``make GRADE=lp``) at the
pinned 4 threads; a level takes one to three minutes here, so each
measure was judged on the routed layout with the sign-off command's
power check (``--only power``), not on the placement or the clock tree's
database.

=======================================  ==================  ==================
Figure                                   ``rdc_pair``        ``holbeach_rdc``
=======================================  ==================  ==================
Cells after synthesis                    16,504 (17,427)     7,570 (7,552)
Clock gates                              126 (2)             8 (0)
Placed utilization, band 55 to 61%       60.5%               n/a
Last stage, setup / hold, flow           +0.753 / +0.046 ns  +0.255 / +0.098 ns
Cells repaired by the last stage         none                none
Clock tree, largest slew at a register   131.6 ps (est.)     51.4 ps (est.)
Strict antenna deck, worst ratio         180.5 (190.0)       198.9 (198.6)
=======================================  ==================  ==================

Figures in parentheses are the 136 MHz grade's. The partition's clock
tree estimate at the clock tree stage missed the flow's 130 ps bound by
1.6 ps; routed and extracted at the slow corner (``make
report-clock-slew``), the worst clock-pin slew is 159.9 ps at an asperity
entry register, since each entry's size-1 clock gate drives its 8 or 9
registers with no buffer, against 101.5 ps in the 136 MHz grade's
partition. The top's worst flop clock pin reads 165.4 ps against 185.0 ps
in the 136 MHz grade. A buffer behind each entry gate, or a tree that the
builder is made to build there, would bring the partition's back; it was
not done in this release, since it changes the signed-off layouts.

3 Power by measure
==================

The power check's per-instance power, summed by unit with
``flow/common/power_units.py`` (``runs/power/136_rdc_pair.csv``,
``runs/power/lp_rdc_pair.csv``), before and after the measures:

=====================  ==============  =============  ============
Unit of ``rdc_pair``   136 MHz, mW     Low-power, mW  Change, mW
=====================  ==============  =============  ============
Asperity detector      11.61           4.88           -6.73
Clock tree             5.45            4.62           -0.83
FIR                    3.44            3.42           -0.02
Interpolator           4.10            4.09           -0.02
Other units            9.77            9.73           -0.04
Total                  34.37           26.74          -7.63
=====================  ==============  =============  ============

By class the partition's sequential power fell from 23.78 to 17.05 mW and
its clock network from 5.45 to 4.62 mW; combinational power stayed at
5.1 mW, the read multiplexers of the buffers taking about what the hold
multiplexers had. The 126 clock gates draw 0.31 mW. At the top the
measures act on the buffers' read sides and the clock tree:

=========================  ==============  =============  ============
Unit of ``holbeach_rdc``   136 MHz, mW     Low-power, mW  Change, mW
=========================  ==============  =============  ============
Buffer read sides          3.95            2.79           -1.16
Clock tree                 6.57            6.13           -0.44
Buffer write sides         3.68            3.75           +0.07
Bus ranks                  5.57            5.39           -0.18
Other own units            4.19            4.25           +0.06
Own logic                  23.97           22.32          -1.65
Partitions, four           137.47          106.94         -30.53
SRAMs                      0.36            0.36           0.00
Total                      161.80          129.62         -32.18
=========================  ==============  =============  ============

The top's figures come from run 43's first sign-off run of the top, at
commit d7b1eed, before the B_CLK alignment and the hold repair of run 43;
the final layout's, in ``runs/power/lp_holbeach_rdc.csv``, give 2.81 mW
for the read sides, 6.31 mW for the clock tree and 22.65 mW of own logic,
the 965 hold delay cells and the B_CLK stages included. The eight capture gates and the
shorter read subtrees took 1.16 mW off the read sides and 0.44 mW off
the clock tree, against 2.5 mW expected in section 16.8 of the
specification; where the estimate went wrong was not analysed. On that layout the own logic, 22.32 mW, was under the 22.8 mW of design
review LP-4.
