.. ------------------------------------------------------------
.. release.rst   release note of Holbeach-RDC
.. ------------------------------------------------------------

==========================
Holbeach-RDC release note
==========================

Holbeach-RDC is handed to chip integration as the hard macro
``holbeach_rdc``, which holds four placements of the hardened partition
``rdc_pair`` and eight SRAMs. Release 1.0 is commit a5ea828 (tag ``v1.0``).
Both levels give SIGNOFF PASS in the whole sign-off runs of run 18 and
pass the sign-off command's release bars (run 19), and the project's own
checks pass on the same layouts. ``make signoff`` from a fresh clone of
the release commit with an empty build folder passed all 13 steps in 81
minutes, gave SIGNOFF PASS at both levels and rebuilt both final DEFs
byte for byte (run 20).

1 Contents
==========

``make handoff`` builds one folder for each level under
``build/handoff/`` with a generated manifest. The table lists what each
folder holds.

==========================  =================================================
View                        Corners or modes
==========================  =================================================
GDS                         merged with the kit's cells and the SRAMs
LEF abstract                pins, obstructions by layer, antenna values
Liberty timing model        slow (1.08 V, 125 C), typical, fast
Verilog netlist             with and without supply pins
SPEF                        slow with maximum RC, fast with minimum RC
SDC                         func (six clocks) and shift
==========================  =================================================

The layouts are those of run 18, laid out from the RTL of commit a474fcd
in the locked outline of 2,570.40 by 1,606.50 um, and each level's ECO
stage ran on them without a change. The RTL was frozen at commit 5a74903,
and the one later change is the interpolator's tap table (design review
R3-1). doc/integration.rst gives the pins, supplies, clocks, resets and
budgets.

2 Targets and results
=====================

The main figures of run 18 are listed below against the specification's
limits. The README's table gives the rest.

==================================  ===================  ===================
Figure                              rdc_pair             holbeach_rdc
==================================  ===================  ===================
Setup slack, slow corner            +1.436 ns            +1.044 ns
Hold slack, fast corner, func       +0.090 ns            +0.111 ns
Hold slack, fast corner, shift      +0.087 ns            +0.034 ns
Flat setup and hold                 flat                 +0.923 ns, +0.094 ns (func)
Flat skew, worst domain (0.7 ns)    flat                 0.467 ns
Static IR drop (limit 1.5%)         0.075%               0.63%
DRC, LVS, router violations         clean, clean, 0      clean, clean, 0
Strict antenna deck (limit 200)     190.0                198.6
Last global route overflow          0                    0
Listed testbench runs               16 of 16             20 of 20
Coverage, lines and branches        96.1%, 95.2%         97.2%, 95.9%
Mutants, all and control            30/30, 20/20         28/30, 19/20
Deliberate faults caught            4 of 4               9 of 9
==================================  ===================  ===================

Over channel seeds 121 to 240, 100,000 bits per track without stops, no
bit error was seen in 94.45 million compared bits (run 17). Before the
change of the taps the same runs gave 726 errors in 235 events, with 2
bursts and a cycle slip, where a few wrong slicer decisions near half a
sample pushed the timing loop off its alignment.

3 Known limitations
===================

* In shift mode, the data pin of a synchronizer's first stage in
  ``u_pair1`` (``u_station.u_loader_sync``) has a flat hold slack of
  -0.040 ns at the fast corner (run 18; -0.004 ns in ``u_pair3`` in run
  15). The chains do not use that pin, so only a capture cycle in scan
  test would, and neither required mode does.
* The partition's timing views read hold up to 0.138 ns better than flat
  timing at the sample inputs, so the block must be timed flat with both
  netlists and their parasitics (runs 13 and 18).
* In shift mode the test clock must reach the six clock ports within the
  0.05 ns hold uncertainty of the shift constraints (run 13).
* The top's three surviving mutants are argued equivalent, not proved
  (design review, section 2).
* DRC density was not checked.
* The test channel's figures hold for the track's default settings only.
