.. ------------------------------------------------------------
.. 11_top_congestion.rst   top global-route overflow cleared
.. ------------------------------------------------------------

=========================================
Run 11: global-route overflow of the top
=========================================

Until commit d46593d the last global route of ``holbeach_rdc`` ended with
overflow, and detailed routing was started on it::

    [INFO GRT-9010] 155 gcell edges exceed the adjusted capacity by 174 tracks; all have free tracks.

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          157135         50141           31.91%             0 /  3 / 95
    Metal3          144483         46003           31.84%             1 /  0 / 13
    Metal4          222821         54164           24.31%             0 /  1 / 62
    Metal5          946383         89400            9.45%             1 /  0 /  4

The router resolved it, with no violation left, but the edges showed
where the floorplan was short of tracks. The pictures below are drawn by
``make congestion-top`` from the router's congestion report over the
macros, horizontal edges red and vertical edges blue.

.. image:: holbeach_rdc_congestion_before.png
   :width: 600

.. image:: holbeach_rdc_congestion_after.png
   :width: 600

1 Cause
=======

Most of the overflow was north-south, on Metal2 and Metal4, in the
channel between ``u_pair3`` and the SRAM column. That channel carries
the words of ``u_pair3`` north to its SRAMs and every wire into the west
ends of the four logic channels. The DEF of the placed top gave the
reason. The SRAM logic channels need about 60% of their rows for the
buffer units, and at a placement density of 0.6 the placer had moved
29,076 um2 of cells into the 40 um channel (19,372 um2 of them from
``u_buffer0`` to ``u_buffer7``), which took the tracks that the wires
needed.

Four smaller causes stood behind the rest.

* Each Metal1 rail of a channel reaches the TopMetal1 straps through a
  stack of 2.2 um wide vias, five cuts a level. A gcell under such a
  strap kept 15 of its 22 north-south tracks.
* ``buffer_ports`` put the buffers of the write-data ports of slice 3 in
  one row along the die's south and north edges under the SRAM column,
  and their nets crowded the corner where the column meets the channel
  mouths (the red edges of the first picture).
* The last repair at global route cut the planned word nets of
  ``u_pair0`` and ``u_pair1`` at 800 um, which put a buffer for every bit
  in the channel east of ``u_pair2``, across the climb of that
  partition's words and the write-data bus.
* Timing-driven placement had buffered the words of ``u_pair3`` with
  cells in the logic channel of the SRAMs of ``u_pair2``, so the words
  turned south and then north again beside the SRAM column.

2 Fix
=====

Each cause was met in the floorplan, the power grid or the bus plan
(commits 63db585 and the diode pass of run 15).

* The channel beside the SRAM column is held to a cell density of 10%
  between the write-data mouths, and placement runs at a density of 0.7,
  so that the buffer units stay in their logic channels.
* The core grid's via stacks from Metal1 to TopMetal1 take at most two
  cuts a level.
* Each write-data port buffer joins the region of its rank flops, and the
  rank region of slice 3 spans the band west of the channel mouth
  instead of the strip over the SRAMs.
* The planned word nets keep their one repeater through the length
  repair at global route.
* The plan of the word bus removes any buffer chain on the words of
  ``u_pair3``, whose loads lie just east of its channel.

The word-bus and write-data repeaters are now planned in the placement
stage, after the incremental global placement and ahead of port
buffering and repair, instead of in the clock-tree stage.

3 Results
=========

Each step was judged at the last global route of the top. The table
gives the overflow after each step, in tracks on gcell edges, with the
flow's own setup estimate at the slow corner after the last global
route.

=================================================  ==========  =========  ============
Step                                               Tracks      Edges      Setup (ns)
=================================================  ==========  =========  ============
d46593d                                            174         155        +1.287
Channel beside the SRAMs at 10% density            68          61         +1.510
Density 0.7, port buffers in rank regions          15          15         +1.223
Word nets kept from the length cut                 6           6          +1.223
Two-cut via stacks in the core grid                1           1          +1.164
Buffer chains of ``u_pair3`` words removed         0           0          +0.950
=================================================  ==========  =========  ============

The detailed router ended with no violation after each step. The flow's
estimate after routing and fill is +0.620 ns at the slow corner (final
summary of the top, commit of run 15), against +0.894 ns before. The
worst path is still the formatter port's skid-buffer select, as in
run 06. The floorplan check passed 22 of 22 items on the new layout.

4 Not checked here
==================

The sign-off figures of the new layout are in run 15. A heat map of the
router's demand by layer was not drawn, since the router reports
overflow only where an edge is over its capacity.
