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

``signoff run signoff/holbeach_rdc_s160.toml -j 8 --release`` (39 minutes)::

    PASS  faults       9 of 9 items passed, 1319 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS holbeach_rdc_s160: 32 passed; not applicable: frozen, rebuilt

The partition's rtl check passed in 1,075 s with ``TERM`` set (run 35).
No logic or equivalence item flagged a spare cell: ``structure`` passed
with no entry for them (a first entry that listed their constant outputs
failed as matching no finding), ``equiv`` and ``rtl`` paired every
register of the RTL, and the 16 spare flops stayed unpaired without a
failure. The figures against release 1.3 (run 32):

==========================================  =====================  =====================
Figure                                      Release 1.3            Base with spares
==========================================  =====================  =====================
Setup, slow corner, pair / top              +0.158 / +0.051 ns     +0.233 / +0.086 ns
Hold, fast corner, pair / top               +0.097 / +0.119 ns     +0.100 / +0.014 ns
Top's worst hold                            func, an SRAM input    shift, ``afe_sample2[2]``
                                                                   to ``u_pair2``'s pin
View minimum period, ``clk_smp``            6.097 ns               6.162 ns
Static IR drop, pair / top                  0.115% / 0.61%         0.133% / 0.56%
Power at 160 MHz, pair / top                40.6 / 189.0 mW        40.3 / 188.4 mW
Cell area, pair / top                       351,986 / 281,285 um2  355,982 / 289,498 um2
Wire length, pair / top                     584,395 / 1,628,060    612,440 / 1,650,720
==========================================  =====================  =====================

The top's hold of +0.014 ns at the fast corner lies in shift mode on a
sample input of ``u_pair2`` (+0.082 ns at the slow corner); in ``func``
and ``capture`` the top's worst hold is +0.119 ns. It passes, and is
listed as a thin margin.

4 Own checks
============

``make own-checks GRADE=s160``, scan shift, the four-state reset run, the
floorplan check and its bad input, and the strict antenna deck, all on
the base's final layouts, passed::

    reset domains: PASS  15259 registers, each on one synchronizer of its own clock (6 synchronizers, 8 SRAMs left out)
    scan shift rdc_pair: PASS  5 chains  3179 flops  1572 shift cycles  0 reset sources toggled
    scan shift holbeach_rdc: PASS  6 chains  15259 flops  6336 shift cycles  10 reset sources toggled
    xreset: PASS  control outputs known for 200 clk_ring cycles after reset, fmt_valid in 504 clk_fmt cycles with known data
    hierarchy hold: PASS  flat hold met, and no more than 0.15 ns below the views at any partition pin
    shift ports: PASS  no shift path runs between two clock ports' trees
    check-floorplan-spares-bad: PASS  each spare item fails on the broken groups
    antenna rdc_pair: PASS  no net over the limits, 7 listed, worst metal ratio 174.5 (u_trk0.u_interp.coef_c[0])
    antenna holbeach_rdc: PASS  no net over the limits, 207 listed, worst metal ratio 199.6 (_0916_)

The 72 spare flops (16 in each partition placement, 8 at the top) are on
their domains' chains and synchronizers; 15,259 registers against
15,187 in release 1.3.

==========================================  =====================  =====================
Flat figure (ns)                            Kit's library          Sign-off's library
==========================================  =====================  =====================
Setup, func, slow                           +0.162                 +0.414
Hold, func and capture, fast / slow         +0.074 / +0.274        +0.108 / +0.288
Hold on shift paths, fast                   +0.113                 +0.142
Recovery / removal                          +0.407 / +0.231        +0.504 / +0.252
Skew, worst domain                          0.441 (clk_smp3 slow)
Insertion, sample / ring / fmt              2.574 / 2.497 / 1.406
Utilization, final pair                     63.0%
==========================================  =====================  =====================

The strict deck's worst ratio at the top, 199.6 against 200, is thin.
