.. ------------------------------------------------------------
.. 01_first_synthesis.rst   first synthesis and the FIR length
.. ------------------------------------------------------------

========================================
Run 01: first synthesis and FIR_TAPS
========================================

The full-size RTL (commit de2eb95) was synthesized at the slow corner
(1.08 V, 125 C) with registers kept under their RTL names, first with the
planned eight FIR taps. ``rdc_pair`` came out 12% above the planned 16,500
cells, so the partition was synthesized again at seven and six taps with
nothing else changed (``make synth-pair``, scratch copies of the RTL).

1 Cell counts
=============

The table gives the partition's cells against the FIR length.

========  ========  ==========  ===========
FIR_TAPS  Cells     Registers   Area (um2)
========  ========  ==========  ===========
8         18,491    3,305       300,829
7         17,898    n/a         292,686
6         17,142    3,155       281,902
========  ========  ==========  ===========

At eight taps the cells split per track as follows (``rdc_pair.cells.rpt``).

====================  ======
Unit                  Cells
====================  ======
rdc_fir               2,176
rdc_asperity          2,061
rdc_interp            1,249
rdc_timing            1,003
rdc_gain                687
rdc_viterbi             495
rdc_config_loader       347
rdc_packer              287
rdc_track own logic     158
====================  ======

The ring station takes 1,271 cells and the partition's own logic 279.
The station and the two loaders hold about 440 flip-flops of held and
shadow settings, so the plan's 500 cells for the station were low.

The top's own logic synthesized to 7,564 cells, 2,535 of them registers,
against the plan's 10,000.

2 Decision
==========

FIR_TAPS is set to 6 (commit 5a74903), the count nearest to 16,500 within
the accepted range of 6 to 10. The testbench passed at six taps. The
partition stays 642 cells (4%) above the plan, well inside the limit of
33,000 cells.

3 Timing
========

The synthesis estimate met 7.35 ns with 0.04 ns to spare at six taps. The
latest path runs from ``u_timing/frequency`` to ``u_timing/delta``, the
loop filter's single-cycle update.
