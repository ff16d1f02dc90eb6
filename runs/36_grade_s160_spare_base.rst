.. ------------------------------------------------------------
.. 36_grade_s160_spare_base.rst   the grade's base with spare cells
.. ------------------------------------------------------------

=========================================================================
Run 36: the 160 MHz grade's base layers with spare cells
=========================================================================

Both levels of the 160 MHz grade were laid out again from the RTL of
release 1.1 with the spare groups of specification section 15, on 4
threads, and signed off with the release bars. The outline, partition
placements, SRAM column, pins and the rules of section 14 are release
1.3's.

1 Spare groups and first placements
===================================

The spare stage (``1_spares``) placed 16 groups in the partition, on a
grid of 187.44 by 188.53 um, and 8 at the top::

    spares: spare_15 at 285.96, 1421.52 um on clk_smp, reset rst_smp_n, 26 inputs on 4 tie cells
    spares: 16 groups, grid 187.44 x 188.53 um
    spares: spare_07 at 2519.92, 1402.85 um on clk_ring, reset _1131_, 26 inputs on 4 tie cells

The first try at the PDN stage failed its connectivity check (PSM-0069,
192 cell pins cut off): each group's second row had been placed with
``setOrigin``, which for a flipped row puts the cell's box one row lower,
on top of the first. The stage now places by the box's corner
(``setLocation``). At the top the first try stopped in a logic channel,
whose rows are cut around the partitions' halos, because the row search
took the first row at the right height; it now takes the row segment
that holds the point.

The floorplan check on the placed base::

    PASS  utilization                  60.7% (band 55 to 61%), cells 343083 um2, core 374.88 x 1508.22 um
    INFO  spare area                   3222 um2 in 16 groups, 0.57% of the core, within the utilization above
    PASS  spare reach                  every point of 1 areas within 134.8 um of a group (limit 190 um)
    PASS  scan chains                  5 chains, 3179 of 3179 scan flops, 0 plain flops
    PASS  spare reach                  every point of 5 areas within 357.4 um of a group (limit 360 um)
    PASS  scan chains                  6 chains, 2543 of 2543 scan flops, 0 plain flops

The first placements, timed with ideal clocks and wires estimated from
the placement (``make classes-pair classes-top GRADE=s160``), gave these
worst classes:

=============  ==========================  ==========  ====================
Level          Worst class                 Slack       Release 1.3
=============  ==========================  ==========  ====================
``rdc_pair``   scan outputs                +0.670 ns   +0.609 ns
``rdc_pair``   partition outputs           +0.673 ns
``rdc_pair``   rdc_timing                  +0.692 ns
``holbeach``   sample inputs               +1.327 ns   +1.348 ns
``holbeach``   top clk_fmt                 +1.426 ns
=============  ==========================  ==========  ====================

No class failed, so the spare groups cost the placement nothing that the
flow had to repair.

2 Closing the partition
=======================

The first route of the partition closed in its last repair stage at
+0.018 ns setup by the stage's own figure, but the stage's database read
afresh with its parasitics gave -0.025 ns on a Viterbi path of
``u_trk1`` (``parity`` to ``bit_value``, 28 cells) and a view minimum
period of 6.275 ns, over the 6.25 ns that design review S160-2 allows.
The stage's closing figure, taken in the session that repaired, was
0.043 ns kinder than the same database read afresh; why was not found.
The grade's partition now repairs setup to a margin of 0.06 ns in that
stage, and the database read afresh is judged:

==========================================  ============  ============
Partition, last repair stage                No margin     0.06 ns
==========================================  ============  ============
Stage's closing setup, kit's library        +0.018 ns     +0.092 ns
Database read afresh, kit's library         -0.025 ns     +0.052 ns
View minimum period on ``clk_smp``          6.275 ns      6.162 ns
Cells added, resized                        145, 7        149, 6
==========================================  ============  ============

The top's last repair stage opened on -0.130 ns and closed at +0.031 ns
setup and +0.107 ns hold, adding one cell and resizing six.

3 Sign-off
==========

Each configuration's figures were recorded by a run of the checks that
make them (``--only ... --record``), and the whole configuration was then
run with the release bars, one at a time:

``signoff run signoff/rdc_pair_s160.toml -j 8 --release``::

    PASS  rtl          6 of 6 items passed, 1075 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rdc_pair_s160: 30 passed; not applicable: frozen, macros, rebuilt, levels
