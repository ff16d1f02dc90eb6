.. ------------------------------------------------------------
.. 13_hierarchy_hold.rst   hold at the partition edge, views and flat
.. ------------------------------------------------------------

===================================
Run 13: hold across the hierarchy
===================================

The top's sign-off times each partition by its Liberty view, while the
project's flat timing reads both netlists with their parasitics. Run 07
left flat shift hold at the fast corner at +0.026 ns, the thinnest
figure of the block, against +0.085 ns of functional hold in the
partition's own sign-off. This run compares the two ways of timing the
same layouts, pin by pin, and names the paths behind the flat margin.

1 The partition views
=====================

The partition's views were already written without ``set_driving_cell``.
``flow/rdc_pair/views.tcl`` copies the functional constraints without
those lines, for the clock ports too, and writes each corner's view in a
session that holds only that corner's library and, since the hand-off
work, that corner's parasitics. The views have no driving cell on any
port, so the difference to flat timing comes from the clock's slew and
arrival at the partition's clock pins, which flat timing takes from the
top's trees.

2 Views against flat
====================

``make check-hierarchy-hold`` times every partition pin at the fast
corner in both modes twice, once with the partition's fast view and once
flat, with the sign-off command's parasitics of both levels. The table
gives, per mode, the worst slack at the pins from each and the largest
amount by which flat timing fell short of the views at one pin.

=====  ========  =======  =======  =======  ===========  ==========================
Run    Mode      Pins     Views    Flat     Flat-views   Pin
=====  ========  =======  =======  =======  ===========  ==========================
13     func      436      +0.219   +0.213   -0.109       ``u_pair2/afe_sample[0]``
13     shift     428      +0.219   +0.213   -0.068       ``u_pair0/scan_out[3]``
15     func      436      +0.209   +0.207   -0.139       ``u_pair3/afe_sample[4]``
15     shift     428      +0.138   +0.200   -0.066       ``u_pair3/ring_out[1]``
=====  ========  =======  =======  =======  ===========  ==========================

Rows 13 come from the layouts of commit 63db585 with the check's own
extraction, rows 15 from the layouts of run 15 with the sign-off
command's parasitics. The views read hold up to 0.139 ns better than
flat timing at the sample inputs, where the capture registers sit behind
the partition's clock tree. Four pins of each partition (``quiesce``)
have no hold arc in the views at all, since the functional constraints
treat that crossing as asynchronous; flat timing checks them.

The margin that an integrator keeps at the partition pins, when timing
the top from the views alone, is set to 0.15 ns. The check fails when
flat hold is not met at a pin, or when flat timing falls more than that
margin short of the views. It passed on the layouts of run 15, and fails
on ``tests/cases/hold_pair_capture_late.tcl``, which delays the clk_smp
root of ``u_pair0`` in flat timing only::

    FAIL  func u_pair0/rst_smp_n: flat hold 0.270 ns below the views, more than the 0.150 ns margin
    hierarchy hold: FAIL

3 The flat shift margin
=======================

The thinnest flat hold in shift mode runs inside a partition from a
``clk_smp`` register to the first stage of a synchronizer on
``clk_ring``::

    Startpoint: u_pair3/u_trk0_loader.pending_q$_DFF_PN0_
    Endpoint:   u_pair3/u_station.u_loader_sync.stage_q[0][4]$_DFF_PN0_ (D)
    clock network delay 0.791 (launch), 0.973 (capture), slack -0.004 (run 15)

In shift mode one test clock reaches both trees of the partition, so the
crossing is timed, and the top aligns the two clock pins of each
partition at the slow corner only. The endpoint is the D pin of a scan
flop, which the chains do not use: while ``scan_en`` holds SCE high the
flop takes SCD. The path matters only in a capture cycle, where the
first stage of a synchronizer is not an observed result. Flat timing in
shift mode therefore judges every endpoint but the data pins of scan
flops, and reports their worst apart.

=====================================  ==============  ==============
Figure, shift mode, fast corner (ns)   Run 07          Run 15
=====================================  ==============  ==============
Shift paths, flat                      +0.026 (all)    +0.109
Chain paths (SCD), flat                not measured    +0.114
Scan-flop data pins, flat              +0.026          -0.004
Top sign-off with views                +0.105          +0.012
=====================================  ==============  ==============

No path that the chains use is below the 0.15 ns margin at a partition
pin (+0.200 ns flat at the worst pin in shift mode), so none was
repaired. The chain paths inside the partitions are timed at the
partition's own sign-off (+0.090 ns shift hold) and flat (+0.114 ns).

4 Skew between the clock ports in shift mode
============================================

The shift constraints put one test clock on all six clock ports with a
hold uncertainty of 0.05 ns. That uncertainty is the whole allowance for
skew between the ports at the block's edge, so the chip's test clock
must reach ``clk_smp0`` to ``clk_smp3``, ``clk_fmt`` and ``clk_ring``
within 0.05 ns of one another. A larger skew eats into the +0.109 ns of
the thinnest shift path.

5 Not done
==========

The top was not given extra hold at the partition pins in the ECO stage.
A trial with a hold margin of 0.15 ns inserted 1,737 buffers and left
two shorts on Metal1 at output buffers by the north edge, so the stage
runs with no margin and the views' optimism is covered by flat timing,
which the integrator must run (doc/integration.rst).
