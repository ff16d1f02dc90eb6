.. ------------------------------------------------------------
.. release.rst   release note of Holbeach-RDC
.. ------------------------------------------------------------

==========================
Holbeach-RDC release note
==========================

Holbeach-RDC is handed to chip integration as the hard macro
``holbeach_rdc``, which holds four placements of the hardened partition
``rdc_pair`` and eight SRAMs. Release 1.0 is not declared: one listed
testbench run fails, so the sign-off command reports SIGNOFF OPEN at both
levels and its release bars cannot pass. This note describes the
candidate that the release run (run 16) rebuilt from a fresh clone.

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

The layouts are those of run 15, laid out from the RTL frozen at commit
5a74903 in the locked outline of 2,570.40 by 1,606.50 um, and each
level's ECO stage ran on them without a change. doc/integration.rst
gives the pins, supplies, clocks, resets and budgets.

2 Targets and results
=====================

The main figures of run 15 are listed below against the specification's
limits. The README's table gives the rest.

==================================  ===================  ===================
Figure                              rdc_pair             holbeach_rdc
==================================  ===================  ===================
Setup slack, slow corner            +1.394 ns            +0.527 ns
Hold slack, fast corner, func       +0.085 ns            +0.111 ns
Hold slack, fast corner, shift      +0.090 ns            +0.012 ns
Flat hold, fast corner              flat                 +0.094 ns (func), +0.109 ns (shift)
Static IR drop (limit 1.5%)         0.087%               0.52%
DRC, LVS, router violations         clean, clean, 0      clean, clean, 0
Strict antenna deck (limit 200)     160.2                198.1
Last global route overflow          0                    0
==================================  ===================  ===================

3 Known limitations
===================

* ``stop_restart`` seed 32 fails the bench's bound of 1 bit error in
  1,000 bits with 30 errors on track 2, in a phase excursion of the timing
  loop 11,400 outputs after a restart, under the test channel's noise. The
  RTL equals the reference model there. While it is listed, the sign-off
  command cannot measure coverage or mutants (run 09).
* The partition's timing views read hold up to 0.139 ns better than flat
  timing at the sample inputs, so the block must be timed flat with both
  netlists and their parasitics (run 13).
* In shift mode the test clock must reach the six clock ports within the
  0.05 ns hold uncertainty of the shift constraints (run 13).
* DRC density was not checked.
