.. ------------------------------------------------------------
.. 41_eco_closing_figure.rst   last repair stage's closing slack
.. ------------------------------------------------------------

=========================================================================
Run 41: why the last repair stage's closing figure was kinder
=========================================================================

1 The difference
================

In run 36 the 160 MHz partition's last repair stage (``7_eco``) closed at
+0.092 ns in its own session, while the same database read afresh, with
the extraction that the stage itself writes, gave +0.052 ns. Without the
0.06 ns setup margin the stage had closed at +0.018 ns against
-0.025 ns afresh. The stage's inputs were copied to a folder of their own
and the stage was run again there with report points after the repair,
after legalization, after global and detailed routing, after the write
and after the closing extraction. Every point from the repair on gave the
same figures to 0.1 ps, so the graph was not stale and legalization moved
nothing.

2 The two reports
=================

The path is the worst one afresh, ``word_q[11]`` to the port
``trk0_word[11]``, func mode, slow corner, margin 0.06 ns. Only the lines
that differ are shown (load pF, delay ns, arrival ns).

==============================  =======================  =======================
Line                            In the stage             Read afresh
==============================  =======================  =======================
``clkbuf_12_1__f_clk_smp/X``    0.0284, 0.1649, 1.4275   0.0346, 0.1806, 1.4457
``word_q[11]/Q``                0.0126, 0.3878, 2.0057   0.0157, 0.4072, 2.0559
``output2650/X``                0.0027, 0.1336, 2.1399   0.0076, 0.1639, 2.2205
``hold3165/X`` (new)            0.0023, 0.0939, 2.2338   0.0149, 0.1692, 2.3901
``hold3275/X`` (new)            0.0118, 0.1367, 2.3705   0.0178, 0.2047, 2.5960
Slack                           +0.277                   +0.052
==============================  =======================  =======================

Uncertainty, library setup, library, derate, scenes, clock propagation,
constraints and CRPR (0.2569 against 0.2570 ns) are equal. The difference
lies in the wire loads alone. The stage extracts its layout after routing
and reads the extraction back with ``read_spef -name slow`` and ``-name
fast``, names that the scenes already hold; the second read leaves the
scenes with the start's extraction, and the nets that the repair made
have no wire at all (``net3249``, 0.0000 pF). A plain session reading
``7_eco.odb`` with the start's parasitics gave +0.0919 ns, the stage's
figure; ``read_spef -corner`` with the stage's own extraction gave
+0.0517 ns, the figure read afresh.

3 Fix
=====

With ``ECO_RETIME_EXTRACTED=1`` the stage reads its extraction into each
scene with ``read_spef -corner`` before it judges its closing figure, and
fails where that figure misses (commit 53d229e). Only the low-power grade
sets it, since the released grades' layouts must rebuild byte for byte.
In the copy of the 160 MHz partition, the figures were then these.

========================  =================  ===========  =================================
Case                      In the stage       Afresh       Layout
========================  =================  ===========  =================================
Margin 0.06, fix off      +0.092             +0.052       as released
Margin 0.06, fix on       +0.052             +0.052       byte for byte as released
Margin 0, fix off         +0.018             -0.025       as run 36's first try
Margin 0, fix on          -0.025, stops      -0.025       none
========================  =================  ===========  =================================

Hold agreed in every case (+0.039 ns). The top's stage has the same
weakness, but its repair added one cell and its figures agree (+0.031 ns
in the stage and +0.0307 ns afresh). The 160 MHz partition keeps its
0.06 ns margin: it is part of the released layout, and the repair itself
still estimates the new nets from the start's extraction (0.23 ns off on
the output path behind two hold buffers), which the margin covers. The
STATUS[3] stage and the capture ECO read their extraction back the same
way; their figures were not compared here, except the 9_status worst
figures (+0.052 and +0.039 ns afresh, as logged).
