.. ------------------------------------------------------------
.. 21_capture_mode.rst   scan capture timed on the layouts of release 1.0
.. ------------------------------------------------------------

==============================================================
Run 21: scan capture timed on release 1.0, and its hold ECO
==============================================================

Release 1.0 timed two modes, ``func`` and ``shift``. Its flat shift timing
of run 18 reported the data pins of scan flops apart, without judging them,
and the worst was -0.040 ns on the first stage of
``u_pair1/u_station.u_loader_sync``. Those pins matter only in a capture
cycle, which no constraint timed. This run adds the capture mode, measures
it on the layouts of release 1.0 (commit a5ea828, the databases of run 18),
finds the causes, and repairs them by an ECO on those databases. The
constraints are commit 7bcb903, the ECO stage 5ac900f and the checks
bb9639e; the partition's ``quiesce`` budget was added to the constraints
after the first ECO trial (below).

1 Capture constraints
=====================

``constraints/NAME.capture.sdc`` create one 40 ns test clock on each clock
port (``test_clk_smp0`` to ``3``, ``test_clk_fmt``, ``test_clk_ring`` at
the top; ``test_clk_smp`` and ``test_clk_ring`` in the partition), with
``scan_en`` at 0, ``test_mode`` at 1 and the resets held inactive, the
shift mode's uncertainty (0.05 ns hold, 1.2 ns setup), its 5% derates and
its port budgets (16 ns at the top, 24 ns in the partition), each port
against the clock of its functional domain. The skew that the chip may
leave between its clock ports is 0.20 ns at either corner (specification
section 3.2). It is added as inter-clock uncertainty to every path between
two ports' clocks. The partition adds the top's budget of 0.12 ns between
its two clock pins. The clock arrivals at the partition pins that this
budget covers, read in flat timing on the release 1.0 layouts
(``report_arrival`` at the first cell behind each pin), are these:

==========  ==================  ==================  ==================
Partition   fast: clk_smp       fast: clk_ring      slow: ring - smp
==========  ==================  ==================  ==================
u_pair0     0.22 to 0.25 ns     0.26 to 0.30 ns     +0.055 ns
u_pair1     0.20 to 0.22 ns     0.26 to 0.29 ns     +0.100 ns
u_pair2     0.30 to 0.33 ns     0.32 to 0.36 ns     -0.010 ns
u_pair3     0.28 to 0.32 ns     0.27 to 0.31 ns     +0.005 ns
==========  ==================  ==================  ==================

2 Shift and the skew between ports
==================================

The integration notes said that the chains cross between the six trees in
shift mode, so that the chip's skew between the clock ports ate into shift
hold. The new own check ``make check-shift-ports`` times both levels flat
in shift mode with one test clock per port and lists every path between two
ports' clocks. On the layouts of release 1.0 at the fast corner it timed
30,963 endpoints: 1,092 paths between two ports' trees end on the data pins
of scan flops, which the chains do not use while ``scan_en`` is high, and
no shift path runs between two ports. The chains are as the specification
says (section 3): no chain mixes domains, so shift does not depend on the
skew between the ports, and the paths that run 05 and run 18 reported were
capture paths. The integration notes are corrected (sections 4.2 and 9.4).
With ``tests/cases/shift_chain_mixed.tcl``, which moves the scan input of a
``clk_smp0`` synchronizer onto a ``clk_fmt`` register, the check fails
(``make check-shift-ports-bad``).

3 Capture on release 1.0
========================

Flat, both levels' final netlists with the sign-off parasitics of run 18
(``make check-flat-capture-bad``, the capture check's bad input):

=======  ==============  ===================  ==============
Corner   setup WNS       hold WNS             hold endpoints
=======  ==============  ===================  ==============
fast     +19.612 ns      -0.240 ns            474 fail
slow     +15.011 ns      -0.085 ns            8 fail
=======  ==============  ===================  ==============

Per level, from the opening report of each level's ECO stage (the flow's
own extraction of the released layouts, the view of the partition at the
top):

=============  ============  ============  ============  ==========================
Level          setup slow    hold slow     hold fast     endpoints under 0.04 ns
=============  ============  ============  ============  ==========================
rdc_pair       +10.636 ns    -0.034 ns     -0.256 ns     226
holbeach_rdc   +14.810 ns    +0.132 ns     -0.058 ns     62
=============  ============  ============  ============  ==========================

The failing flat endpoints at the fast corner, by cause (the listing of one
path per endpoint holds 471 of the 474):

.. list-table::
   :header-rows: 1

   * - Count
     - Endpoints
     - Clocks
     - Worst
   * - 32
     - partition ``u_station.u_loader_sync`` first stage
     - smp to ring
     - -0.240 ns
   * - 288
     - partition ``u_station`` status words (``load_word_q``,
       ``load_sample_q``, ``load_bit_q``)
     - smp to ring
     - -0.176 ns
   * - 15
     - partition ``u_trk*_loader.u_station_sync`` first stage
     - ring to smp
     - -0.107 ns
   * - 96
     - partition ``u_trk*_loader.cfg_*`` configuration words
     - ring to smp
     - -0.023 ns
   * - 1
     - partition ``u_quiesce_sync`` first stage (``u_pair2``)
     - fmt to smp
     - -0.011 ns
   * - 39
     - top ``u_buffer*.u_wr.u_rd_ptr_sync`` first stage
     - fmt to smp
     - -0.059 ns

Where the skew arises:

- Partition, ``clk_smp`` to ``clk_ring``. The status flops and the station's
  capture flops sit side by side, so the data path is one clock-to-output
  and a short wire. The partition's own trees bring ``clk_ring`` 0.021 ns
  after ``clk_smp`` (mean register arrivals 0.560 and 0.539 ns at the fast
  corner, sign-off of run 18), and the top's trees add 0.045, 0.065, 0.025
  and -0.01 ns at the pins of ``u_pair0`` to ``u_pair3``. With the 0.25 ns
  of allowance and uncertainty, every such path misses, worst in
  ``u_pair1``. Against the partition's own budget of 0.37 ns all 80 of them
  miss in the partition alone.
- Partition, ``clk_ring`` to ``clk_smp``. Where the top brings ``clk_smp``
  later than ``clk_ring`` (``u_pair2``, ``u_pair3``), the configuration
  words and the station synchronizer miss the other way.
- Top, ``clk_fmt`` to ``clk_smp`` k. The top's ``clk_smp`` trees reach their
  registers 0.23 to 0.44 ns after ``clk_fmt`` reaches its own at the fast
  corner (mean arrivals 0.765 to 0.978 ns against 0.535 ns), since they are
  balanced to the partitions' deeper trees. The read-pointer synchronizers
  of the write side, on ``clk_smp0`` and ``clk_smp1``, miss by up to
  0.059 ns.

The causes of all but 39 endpoints lie inside the partition, and the
partition's own capture timing fails on them without the top's help, so the
partition is changed, in all four placements, and the top takes its new
views. The 39 top endpoints are the top's own, fixed in the top.

4 ECO
=====

``make capture-pair`` and ``make capture-top`` run the stage ``8_capture``
on each level's released database ``7_eco`` (``flow/common/capture_eco.tcl``).
It loads func, shift and capture at the slow and fast corners with the
flow's extraction of the released layout, holds every start cell as it is
(``set_dont_touch``), allows only the kit's delay cells, and repairs hold
to a margin of 0.04 ns. The new cells are legalized into free sites with
every start cell locked in place, and only the nets whose pins changed are
routed again. Antenna rounds, fill and a rule check follow, then the GDS and
the views, each corner's view in a session of its own.

The first trial left the partition's ``quiesce`` input at a minimum delay of
0 against ``clk_smp``, and flat timing after it read +0.014 ns on the
``u_quiesce_sync`` first stage of ``u_pair2``: the top launches ``quiesce``
on ``clk_fmt``, so it is subject to the chip's allowance, and the partition
view gives the top no hold arc at that pin. The partition's constraints now
let ``quiesce`` arrive 0.20 ns early, and the partition holds it.

============  ===========  =========================================================  ==============
Level         Cells added  Kinds                                                      Nets rerouted
============  ===========  =========================================================  ==============
rdc_pair      254          217 ``dlygate4sd3_1``, 4 ``dlygate4sd2_1``, 33 ``sd1_1``    476
holbeach_rdc  61           1 ``dlygate4sd3_1``, 29 ``dlygate4sd2_1``, 31 ``sd1_1``     122
============  ===========  =========================================================  ==============

No start cell was resized, moved or removed, one antenna round sufficed at
each level, and the rule check found no violation. The pictures show the
added cells in red over each level's placement (``make picture-capture``,
``flow/common/capture_map.py``, from the stage's list of added cells). In
the partition they stand around the ring station and the two loaders in
the middle of the block, with one near the west edge on the
``afe_sample[10]`` path (run 22); at the top, in the channels between the
SRAMs beside the write sides' synchronizers and in the ring controller at
the east edge.

.. image:: rdc_pair_capture_cells.png
   :alt: partition placement, the capture ECO's delay cells in red
   :width: 100

.. image:: holbeach_rdc_capture_cells.png
   :alt: top placement, the capture ECO's delay cells in red
   :width: 480

The stage's closing report (flow extraction of the new layout):

=============  ===================================  ===================================
Level          before: func / shift / capture       after: func / shift / capture
=============  ===================================  ===================================
rdc_pair       setup slow +1.183 / +10.664 /        +1.183 / +10.664 / +10.636 ns;
               +10.636 ns; hold fast +0.039 /       hold fast +0.047 / +0.048 /
               +0.040 / -0.256 ns                   +0.047 ns
holbeach_rdc   setup slow +0.892 / +15.470 /        unchanged setup; hold fast +0.095 /
               +14.810 ns; hold fast +0.095 /       +0.095 / +0.042 ns
               +0.095 / -0.058 ns
=============  ===================================  ===================================

Flat capture timing of both new layouts, each extracted by the check itself
(``FLAT_EXTRACT=1``): +0.042 ns of hold at the fast corner and +0.185 ns at
the slow one, no endpoint failing; setup +19.546 and +15.170 ns. The thinnest
paths are now top paths at the stage's margin (``u_buffer3.u_wr.ovf_q`` to
``u_ring_ctrl.u_overflow_sync``, ``clk_smp1`` to ``clk_ring``). The sign-off
of both changed levels and the own checks on the sign-off parasitics are
run 22.
