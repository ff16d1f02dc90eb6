.. ------------------------------------------------------------
.. 02_first_placement.rst   first placement of both levels
.. ------------------------------------------------------------

=================================
Run 02: first placement
=================================

Both levels were taken through floorplan, scan swap, power grid, global
placement, chain stitching and detailed placement at commit 3c76fff, with
FIR_TAPS at 8. Timing is the slow corner with ideal clocks and estimated
wires, so the figures are estimates.

1 Results
=========

The table gives the placed figures of each level.

==================  ========================  ==========================
Figure              rdc_pair                  holbeach_rdc
==================  ========================  ==========================
Die (um)            398.88 x 1,561.14         2,630.88 x 1,644.30
Utilization         59.5%                     25.6% of the free core
Setup WNS / TNS     +1.398 / 0 ns             +1.433 / 0 ns
Hold WNS            +0.282 ns                 -0.660 ns (before trees)
Scan chains         754, 755, 755, 755, 286   6 chains with partitions
==================  ========================  ==========================

The worst partition path ran from the loop filter's frequency register to
``delta``. The worst top path ran from SRAM ``B_DOUT`` to the capture
register of ``u_buffer1``, with 1.43 ns to spare against the 1.39 ns
budget derived in the specification.

2 Notes
=======

The outline came out at 2,630.88 x 1,644.30 um rather than the first
estimate of 2,500 x 1,560 um, because the measured partition area is
larger than planned. The outline is fixed at RTL freeze.

The synthesized top netlist first carried a parameter on the partition
instances, which the timer could not read. The partitions are now
instantiated without an override (commit 66f6a62).
