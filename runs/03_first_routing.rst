.. ------------------------------------------------------------
.. 03_first_routing.rst   first clock trees and routing
.. ------------------------------------------------------------

================================
Run 03: first routing
================================

Both levels were taken through clock trees, routing, fill and GDS at
commit 158185c, with FIR_TAPS at 8. The sign-off command was run on the
partition with ``--only slack,electrical,clocks,placement,routing,antenna,grid``
and on the top with ``--only slack,electrical,clocks,placement,routing``.

1 Partition shift-mode hold
===========================

The first partition layout missed hold in shift mode at 172 endpoints,
worst -0.65 ns at the slow corner, and at ten ``ring_out`` ports. In shift
mode one test clock drives both trees, and the ``clk_smp`` tree was about
1.07 ns later than the ``clk_ring`` tree because its ungated registers are
balanced against the branches behind the clock gates. The clock-tree stage
now delays the ring tree by buffers at its port until the mean arrivals
agree within half a stage, and the shift constraints are timed beside the
functional ones during repair.

The table gives the partition's sign-off slack after the fix.

======  ==========  ==========  =========  =========
Mode    Setup slow  Setup fast  Hold slow  Hold fast
======  ==========  ==========  =========  =========
func    +1.283      +1.979      +0.281     +0.075
shift   +11.19      +13.39      +0.249     +0.075
======  ==========  ==========  =========  =========

Clock skew was 0.079 ns, port skew 0.057 ns, insertion 1.79 ns (clk_smp)
and 1.82 ns (clk_ring) at the slow corner. The router left no violation.
``--only drc,lvs`` also passed on the partition's GDS (17 minutes).

2 Top global-route overflow
===========================

Over the partitions and the SRAMs only Metal5 is free, and it runs east to
west, so every north-south wire must use a 40 um channel. The placed
repeaters and write-side logic pulled the eight word buses and write-data
slice 3 into the channel beside the SRAM column: 4,271 tracks of overflow.
Each half word bus now gets one repeater in the channel at or east of its
partition that it crowds least, write-data slices 0 and 3 run round by the
west band and the gap east of the SRAM column (rank 1 to rank 2 is a whole
``clk_fmt`` cycle), and the Metal2 and Metal4 adjustments were lowered.

The table gives the overflow after each step.

=============================================  ========
Step                                           Overflow
=============================================  ========
First global route                             4,271
Word-bus repeaters by channel                  3,676
Write-data slices 0 and 3 round the row        481
Layer adjustments                              364 to 7
Final                                          2
=============================================  ========

At sign-off the top's setup slack was +0.271 ns (slow) and hold +0.115 ns
(fast). One pin, ``u_fmt_port._1971_/C``, missed its slew limit by 7 ps
(2.514 against 2.507 ns), because the formatter logic is spread beside the
SRAM column.
