.. ------------------------------------------------------------
.. 06_top_closure.rst   top clock slew, proofs and setup margin
.. ------------------------------------------------------------

=======================================
Run 06: top clock slew and setup margin
=======================================

After the clock pins were aligned (run 05), the top was routed again and
checked with ``--only slack,electrical,clocks,routing,equiv,rtl``.

1 Clock slew and the proofs
===========================

Two clock pins of ``u_buffer6`` reached 150.81 ps at the typical corner
against the limit of 150 ps::

    fail slew/func/typ_1p20V_25C: 150.81 ps (at most 150),
         u_buffer6.u_rd.ram_addr_q[1]$_DFFE_PP0P_/CLK; 2 of 2535 pins over

The trees are now built for 0.15 ns at the slow corner instead of 0.18 ns
(commit 29fe07e). The equivalence and RTL checks failed on the partitions'
scan inputs, which the RTL ties low and the layout joins to the chains.
They are held at 0 with ``scan_en`` in the proofs, after which both
checks passed.

2 Setup margin
==============

With the tighter trees the worst setup path fell to +0.021 ns. It ran
through the formatter port's skid-buffer select, where an ``a22oi_1``
drove 125 fF with a 1.6 ns slew, because the kit's slew limit of 2.5 ns
left such nets unbuffered. The last repair on the global routes now works
to a flow-only slew bound of 0.75 ns with a setup margin of 0.2 ns.

The table gives the top's sign-off figures before and after, in ns.

==========================  ==========  ==========
Figure                      29fe07e     e8a672f
==========================  ==========  ==========
Setup slack, slow           +0.021      +0.750
Hold slack, fast            +0.111      +0.105
Flow estimate, setup slow   +0.432      +0.894
Router violations           0           0
==========================  ==========  ==========

Global routing still ends with 174 tracks of overflow on 155 gcell edges,
all of which the detailed router resolved with no violation left. This is
listed as open.
