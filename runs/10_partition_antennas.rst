.. ------------------------------------------------------------
.. 10_partition_antennas.rst   strict antenna check, both levels
.. ------------------------------------------------------------

=================================================
Run 10: strict antenna check across the partition
=================================================

The kit's antenna deck lifts a gate's limit from 200 to the diode rule's
20,000 as soon as any diffusion lies anywhere on its net. A driver inside
``rdc_pair`` that reaches a top-level wire only through a higher metal
therefore protects that wire in the deck, though not during manufacture.
The strict copy of the deck counts a diffusion only where it joins the
gate on the same or a lower metal. It was run with ``make antenna`` on
the partition's GDS and on the top's merged GDS of commit 63db585, which
holds four placements of that partition. Both levels passed with no
marker at the kit's limit.

1 Check
=======

``make antenna`` builds the strict deck from the kit's with the edits of
``flow/checks/antenna_strict.sed``, and a copy of the kit's rule values
in which the metal and via rules list every gate from half their limits
(ratio 100 and 10). The deck's report is then read back, each listed
gate is traced through the DEF of its level to its input pin and net,
and the net is classed by how it meets the partition edge. A gate fails
the check above the limits in the table below.

==========================  ==========  =============================
Rule                        Kit limit   Limit of the check
==========================  ==========  =============================
Cumulative metal (Ant.b)    200         200
Cumulative via (Ant.d)      20          20
Every other antenna rule    none        no marker
==========================  ==========  =============================

The check keeps the kit's limits, although the sign-off command's notes
on closing allow a ratio up to 220 for this deck. The check also fails when
KLayout, the kit's deck or its rule values, the GDS or the report is
missing, when an edit of the deck matches nothing, or when the deck
stops before its last rule.

2 Bad input
===========

``make antenna-bad`` draws an ``sg13g2_inv_1`` whose input runs 300 um on
Metal1, with an ``sg13g2_antennanp`` joined to the far end through
Metal2 only. The kit's deck reported no marker on it. The strict check
reported::

    Ant.b_Metal1             2        410.3
    antenna antenna_case: FAIL  1 of 1 listed nets over the limits, worst metal ratio 410.3 (?), worst via ratio none listed
    antenna-bad: PASS  the check failed as expected

3 Results
=========

The verdict lines on the current layouts were::

    antenna rdc_pair: PASS  no net over the limits, 10 listed, worst metal ratio 160.2 (net2991), worst via ratio none listed
    antenna holbeach_rdc: PASS  no net over the limits, 186 listed, worst metal ratio 199.8 (net11251), worst via ratio none listed

The top listed 1,913 markers on 429 gates, all between ratio 100 and
199.8 on the metal rules. No gate reached a via ratio of 10, and the
rules Ant.a, Ant.c and Ant.g to Ant.i gave no marker on either level.

The table gives the listed nets of the top by the way they meet the
partition edge, with the worst of each class. Locations are in um in
the top, except for the partition-internal net, which lies at the same
place in each of the four placements and is given in the partition.

=============================  ====  =====  =======  =================================  ==================
Net class                      Nets  Worst  Layer    Net and gate                       Location
=============================  ====  =====  =======  =================================  ==================
Top net, top gates only        143   199.8  Metal3   net11251, remap9688/B              2208.70, 974.15
Top gate driven from u_pair*   16    195.8  Metal2   net6434 (u_pair0/trk1_word[14]),   454.69, 843.98
                                                     max_length11214/A
Top input port                 9     195.4  Metal5   scan_in[4]                         2005.09, 968.70
Top net into u_pair*, gate     2     189.3  Metal4   _0887_ (u_pair3/ring_in[5]),       1691.17, 809.94
inside the partition                                 u_pair3/input2980/A
SRAM input gate                5     189.0  Metal3   pin of u_buffer5.u_ram.u_macro     2090.07, 1100.48
Partition-internal, each copy  10    160.2  Metal3   net2991                            372.61, 749.48
Top net into u_pair*, top      1     154.9  Metal4   net11065 (u_pair3/quiesce),        1737.72, 639.86
gate                                                 max_length11486/A
=============================  ====  =====  =======  =================================  ==================

The layer is the lowest at which the gate was listed. The sixteen
partition-driven nets run from ``trk1_word`` outputs of ``u_pair0`` and
``trk0_word`` outputs of ``u_pair3`` to a single repair buffer each
(``max_length*`` or ``load_slew*``), and none of them holds a diode. The
partition alone listed the same ten internal nets, worst 160.2, and
nothing at its input pins.

4 Fix
=====

No marker was found, so neither ``flow/rdc_pair/route.tcl`` nor the
partition antenna section of ``flow/holbeach_rdc/route.tcl`` was
changed. The partition's routed abstract carries gate areas on 32 of its
33 inputs (``test_mode`` drives nothing inside) and diffusion areas on
its 81 outputs, so the router's own check at the top sees the gates and
drivers behind the edge. With its repair and the 428 diodes of the
partition antenna section, every net stays below 200 in the strict deck
too.

The table compares the markers of the layouts that were checked.

==================================  ================  ===========
Layout                              Markers over 200  Worst ratio
==================================  ================  ===========
rdc_pair                            0                 160.2
holbeach_rdc before commit 63db585  0                 199.2
holbeach_rdc at commit 63db585      0                 199.8
holbeach_rdc of run 15              0                 198.1
==================================  ================  ===========

The older top was checked by hand with the same deck, before the check
had its make targets. The layout of run 15 has the partition diodes
placed again after the last repair at global route (commit a9d5ae9):
407 diodes before global routing and 49 after the last repair. Its worst
net is a net of the top alone, at 198.1, and no net between a partition
pin and a top gate is listed without a diode.

5 Run time
==========

With both levels side by side, the deck took 240 s on ``rdc_pair`` and
532 s on ``holbeach_rdc``, on one core each for most of the run, at
1.2 GB and 1.8 GB of memory. Alone, it took 185 s on the partition.

6 Not run or open
=================

The margin to the kit's limit is small on nets of the top alone: 0.2 on
``net11251`` at commit 63db585 and 1.9 on the worst net of run 15. A later
change of the top's routing can move such a net over 200, so the check
runs in ``make signoff`` on each new top GDS.

The partition antenna section placed its diodes before the repairs at
global route only, so the buffers of those repairs split 36 nets at
partition pins from their diodes (195.8 at most). The section now runs
again after the last repair, and the layout of run 15 has no such net.

The SRAM's gates are named by instance only, since the check maps pins
for the kit's standard cells. No layout was rebuilt for this run, and
the check is not part of ``make ci``.
