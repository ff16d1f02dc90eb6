.. ------------------------------------------------------------
.. handoff_draft.rst   hand-off views and the ECO stage, draft
.. ------------------------------------------------------------

=====================================
Holbeach-RDC Hand-off Views and ECOs
=====================================

Each level of Holbeach-RDC, the partition ``rdc_pair`` and the top
``holbeach_rdc``, is handed off as one folder of views that are all taken
from the output of its ECO stage, the last layout stage. ``make handoff``
writes ``build/handoff/rdc_pair/`` and ``build/handoff/holbeach_rdc/``,
and ``make check-views`` checks the top's views against its layout.
Netlists, SPEF and GDS are build products and are never committed.

1 Views
=======

1.1 Contents
------------

Each folder holds the files below, named after its level (``LEVEL``).

===========================  =================================================  ================
File                         Content                                            Stage
===========================  =================================================  ================
``LEVEL.gds``                layout, kit cells and the partitions merged        ``8_gds``
``LEVEL.lef``                abstract: size, pins, obstructions, antenna areas  ``8_views_lef``
``LEVEL_slow.lib``           timing view, 1.08 V, 125 C                         ``8_views_slow``
``LEVEL_typ.lib``            timing view, 1.20 V, 25 C                          ``8_views_typ``
``LEVEL_fast.lib``           timing view, 1.32 V, -40 C                         ``8_views_fast``
``LEVEL.v``                  netlist without supply pins, fill left out         ``7_eco``
``LEVEL.pg.v``               netlist with supply pins, fill left out            ``7_eco``
``LEVEL_slow_rcmax.spef``    parasitics, slow corner, maximum RC                ``7_eco_parasitics``
``LEVEL_fast_rcmin.spef``    parasitics, fast corner, minimum RC                ``7_eco_parasitics``
``LEVEL.func.sdc``           constraints, functional mode                       ``7_eco``
``LEVEL.shift.sdc``          constraints, scan shift mode                       ``7_eco``
``manifest.txt``             file, corner or mode, stage and size of each file  ``make handoff``
===========================  =================================================  ================

The stage names the log ``build/LEVEL/logs/STAGE.log`` that tells how the
file was made. ``make handoff`` writes each folder afresh and then its
manifest from the copied files, so a manifest never lists a file that the
folder lacks.

1.2 Rebuilding a view
---------------------

Every view has a make target, and make remakes whatever it depends on.
The partition's views must exist before the top's layout starts, since the
top places, times and streams the partition by them.

=================================  =============================  =====================================
View                               Partition                      Top
=================================  =============================  =====================================
ECO stage, netlists, SDC           ``make eco-pair``              ``make eco-top``
GDS                                ``make gds-pair``              ``make gds-top``
LEF and Liberty                    ``make views-pair``            ``make views-top``
SPEF of 6_final and 7_eco          ``make parasitics-pair``       ``make parasitics-top``
Hand-off folder                    ``make handoff-pair``          ``make handoff-top``
=================================  =============================  =====================================

1.3 Parasitic corners
---------------------

The flow extracts with the platform's rules (``rcx_patterns.rules``),
which hold one nominal model. The slow corner takes the extracted
capacitance times 1.12 and the fast corner times 0.88, with resistance as
extracted, which is how the sign-off command derives its corners from the
same rules, as its note on the run says. ``flow/common/corners.tcl``
writes the three files for a stage, and ``finish.tcl`` is left as it was.

The kit also ships minimum, nominal and maximum rules for another flow
(``libs.tech/librelane/openrcx``). On ``rdc_pair`` they give 180.3, 205.8
and 229.7 pF of net capacitance in all, against 86.4 pF from the platform's
rules. The layout and sign-off both use the platform's rules, so the
hand-off does too.

1.4 Timing views
----------------

Each corner's view is written in a session of its own that holds only
that corner's libraries, the partition's view of the same corner among
them at the top. The constraints are the functional SDC without
``set_driving_cell``, and the parasitics are the corner's own SPEF. Writing
the partition's views with the corner's RC moved its ports by a few tens of
ps against the earlier views, which used nominal RC at every corner. At the
slow corner the hold requirement of ``afe_sample[0]`` rose by 41 ps and its
setup requirement fell by 21 ps. The top is therefore laid out again after
this change.

A parent must keep the SDC's 5% early and late derates on the instance.
The views' clock-to-output arcs are written without them, while their
setup and hold arcs include them, and the timer does not derate checks.
For ``wbus_out[6]`` at the slow corner the view gives a minimum delay of
2.052 ns with the derate and 2.160 ns without, and flat timing 2.052 ns.

1.5 LEF abstracts
-----------------

Every layer that a level uses is closed over its whole area, and the pins
keep their own shapes. The partition therefore leaves Metal5 to the top,
and the top closes every layer up to TopMetal2, so that a parent reaches it
at its pins alone.

The antenna areas of each pin are summed from the cell pins on its net,
gate area from inputs and diffusion area from outputs and diodes, by
``flow/common/antenna.tcl`` on the database. The abstract writer of the
layout tool already gives them, one value per layer, each counting the
cells joined up to that layer, so the largest value is the pin's. The
script checks those against its sums within 0.001 um2 and adds what is
missing, as it must for a writer that gives none. In this build it
matched 113 values on the partition's 114 signal pins (``test_mode`` reaches
no cell) and 428 values on the top's 424, and added none.

1.6 Netlists and constraints
----------------------------

Both netlists leave the fill cells out. The SDC of each mode is written
from the ECO stage's timing session, so the port delays name the
reference register that the project's constraints chose, and no file of
the sign-off command is sourced. The writer binds each driving cell to the
slow library, and that binding is taken out, so that a session at any
corner drives the ports with its own ``sg13g2_buf_4``. The functional SDC
of the top has the six clocks ``clk_smp0`` to ``clk_smp3``, ``clk_fmt`` and
``clk_ring``, and the shift SDC has ``clk_test`` on those six ports.

2 Manifest
==========

The manifest of the top from the current build reads as follows.

::

    file                         corner or mode  stage                       bytes
    holbeach_rdc.gds             -               8_gds                    43450826
    holbeach_rdc.lef             -               8_views_lef                192046
    holbeach_rdc_slow.lib        slow            8_views_slow              1450013
    holbeach_rdc_typ.lib         typ             8_views_typ               1456688
    holbeach_rdc_fast.lib        fast            8_views_fast              1455707
    holbeach_rdc.v               -               7_eco                     2007815
    holbeach_rdc.pg.v            -               7_eco                     2447619
    holbeach_rdc_slow_rcmax.spef slow/rcmax      7_eco_parasitics         22819112
    holbeach_rdc_fast_rcmin.spef fast/rcmin      7_eco_parasitics         22833651
    holbeach_rdc.func.sdc        func            7_eco                      184479
    holbeach_rdc.shift.sdc       shift           7_eco                      171920

3 ECO stage
===========

3.1 Operation
-------------

The ECO stage (``flow/LEVEL/eco.tcl`` on ``flow/common/eco.tcl``) reads
``6_final.odb`` with both corners loaded, the slow corner with maximum RC
and the fast corner with minimum RC from the extraction of ``6_final``, and
both modes. It takes the worst setup slack of the slow scenes and the
worst hold slack of the fast scenes. Where neither is below its margin
(``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``, 0 by default) it writes the
database unchanged, compares its DEF byte for byte with
``final/LEVEL.def`` and fails if they differ. Otherwise it repairs as
follows:

- fill is removed and global routing opens an incremental session,
- setup is repaired, then hold, by sizing and buffering only, with no pin
  swap or cloning,
- every cell that kept its master is put back where it stood and locked
  while detailed placement legalizes the new and resized cells,
- the wires of every net whose pins changed, or that touches a new or
  resized cell, are removed, and the incremental global route closes,
- detailed routing and antenna repair alternate, three rounds at most,
- fill goes back in, and the router's rule check and the antenna check
  must find nothing,
- the stage is saved and timed again on a new extraction, and fails if
  either corner still misses.

Its files are ``7_eco.odb``, ``.def`` and ``.v`` beside the other stages,
and ``eco/LEVEL.def``, ``eco/LEVEL.v``, ``eco/LEVEL.pg.v`` and the SDC of
both modes. GDS, parasitics and views are made from them.

3.2 The current databases
-------------------------

On the current databases the stage found nothing to repair. Its log lines
were these.

::

    eco: before  setup at the slow corner   1.028 ns (func_slow), hold at the fast corner   0.049 ns (func_fast)
    eco: margins, setup 0.000 ns, hold 0.000 ns
    eco: no setup violation at the slow corner and no hold violation at the fast corner
    eco: nothing repaired, no cell or wire changed: build/rdc_pair/eco/rdc_pair.def is final/rdc_pair.def unchanged

    eco: before  setup at the slow corner   0.829 ns (func_slow), hold at the fast corner   0.114 ns (func_fast)
    eco: margins, setup 0.000 ns, hold 0.000 ns
    eco: no setup violation at the slow corner and no hold violation at the fast corner
    eco: nothing repaired, no cell or wire changed: build/holbeach_rdc/eco/holbeach_rdc.def is final/holbeach_rdc.def unchanged

The stage's own timing reads lower than sign-off's. On the same partition
the sign-off command gave setup +1.394 ns and hold +0.085 ns, so the stage
may repair where sign-off would not object.

3.3 Repair trial
----------------

The repair was tried once on a copy of each level with margins above the
worst slack, so that it had endpoints to mend. The table gives the
results, with the DEF compared to the final one afterwards.

===============================  ======================  ======================
Figure                           rdc_pair                holbeach_rdc
===============================  ======================  ======================
Margins, setup and hold          1.10 and 0.10 ns        0.90 and 0.15 ns
Setup before and after           +1.028, +1.107 ns       +0.829, +0.903 ns
Hold before and after            +0.049, +0.136 ns       +0.114, +0.150 ns
Cells added, resized, removed    171, 96, 0              1,801, 169, 0
Cells moved that kept a master   0                       0
Nets routed again, new ones      484, 171 new            3,236, 1,801 new
Old nets whose wires changed     348                     1,832
Rule and antenna violations      0 and 0                 0 and 0
Run time                         13 s                    15 s
===============================  ======================  ======================

Of the old nets, 313 and 1,435 were routed again by the stage, so the
router moved the wires of about 35 and 400 neighbouring nets as well. A
change that must keep other wires or whole masks cannot be carried by
this stage.

3.4 Sign-off files
------------------

The sign-off configurations name the ECO stage's output in ``[files]``
(``build/LEVEL/eco/LEVEL.def`` and ``.gds``), and the top takes the
partition's GDS from there too. The flat timing, reset-domain and scan
checks read the same stage's netlists and DEF. Where the stage had nothing
to repair, these are the final files unchanged. ``make signoff`` runs the
stage of each level before its sign-off, then ``make handoff`` and the
views check.

On the current top, ``signoff run --only timing`` passed its eight
timing checks on this output with setup +1.010 ns and hold +0.103 ns.

4 Views check
=============

4.1 What is compared
--------------------

``make check-views`` reads the top's LEF as a library cell beside the ECO
stage's DEF, and requires the same size as the die and, for every pin,
the same direction, use and shapes. It checks the clocks of both SDC files
as given in section 1.6. It then times the top at the slow and fast
corners twice, flat with both hand-off netlists and their SPEF, and as its
Liberty view in a wrapper with the same ports. Both sides take the
hand-off SDC's clocks, case analysis, loads and derates, with every port
delay set to 0 against the port's own clock and no exception or
uncertainty. A port's slack is then the room it leaves in one period,
which the view must reproduce. The 411 ports with a port delay are
compared. The six clock ports, ``rst_n``, ``afe_clk_stop``, ``scan_en`` and
``test_mode`` carry none and are not.

4.2 Tolerance
-------------

Each port's setup slack from the view must lie within 25 ps of flat
timing, and its hold slack within 15 ps, in either direction. The two
sides differ only in the timer, since the views are written by the layout
tool and the flat design is timed by another, in the views' table
interpolation and in the partition's view inside the top's. On this layout
that came to at most 17 ps for setup and 9 ps for hold. The bounds leave
about half as much again for other layouts, and stay well inside the top's
sign-off margins of +0.750 ns for setup and +0.105 ns for hold (run 07).
The faults that the check exists for are far larger. With the slow view
given as the fast one, ``afe_sample0[0]`` moved by 65 ps in setup and
0.40 ns in hold, and other ports by up to 4.0 ns.

The ports are judged with ideal inputs, as the views were written. Behind
the SDC's driving cells the differences reached 50 ps in setup and 40 ps
in hold at the slow corner, mostly on the pessimistic side, because the
view lumps each port's wire into its pin capacitance and takes a sharp
edge at its clock pins. Those figures are reported but not judged.

4.3 Results
-----------

The table gives the check's figures on the current build, with the worst
port slack of each side and the largest difference of any port. A
difference above 0 means that the view is optimistic.

======  ==========  ==========  ==============================  ==========  ==========  ================================
Corner  Setup flat  Setup view  Largest setup difference        Hold flat   Hold view   Largest hold difference
======  ==========  ==========  ==============================  ==========  ==========  ================================
slow    2.2656 ns   2.2494 ns   -17.0 ps (``scan_out[1]``)      -0.9160 ns  -0.9160 ns  +8.7 ps (``ring_out[1]``)
fast    5.4105 ns   5.4063 ns   -7.9 ps (``fmt_data[19]``)      -0.4098 ns  -0.4100 ns  -6.9 ps (``fmt_stop_req[0]``)
======  ==========  ==========  ==============================  ==========  ==========  ================================

The LEF and the DEF agreed on a size of 2,570.400 x 1,606.500 um and on
all 426 pins. The report is ``build/checks/views/views_check.rpt``.

4.4 Bad inputs
--------------

The check was seen to fail on the two bad inputs below, which stand in
``tests/cases/``.

=====================================  ==========================  ==================================================
Case                                   Target                      Result
=====================================  ==========================  ==================================================
``views_lef_pin_missing.sed``          ``check-views-bad-lef``     FAIL, pin ``fmt_ready`` is in the DEF, not the LEF
``views_fast_is_slow.env``             ``check-views-bad-lib``     FAIL, 730 port checks beyond tolerance at fast
=====================================  ==========================  ==================================================

5 A requested change as an ECO
==============================

A change requested after release is carried as an ECO beside the
released design, never in it. The change is a patch under ``eco/``, one
file with a number and a name, which is applied to a copy of the
repository at the released commit. The copy builds in a folder of its own,
so that the released build stays as it was.

Each ECO has its own sign-off configuration for every level it touches.
It includes the level's locked limits file, so that the limits are the
same as at release, and names the ECO's build in ``[files]``. Its
``[frozen]`` table names the released DEF as ``start`` and keeps the
ports, pins and outline. A metal-only change also keeps ``base_layers``,
and a timing fix keeps ``placement``, with every changed or added cell
listed under ``except`` and the reason given.

The ECO's own make targets build the copy from the released database.
They apply the patch, run the ECO stage on the result with the patch's
edits in place of the timing repair, and then run the GDS, views, hand-off
and sign-off targets of section 1.2 against the ECO's configuration. A
functional change needs the new RTL synthesized and the changed
registers' fan-in cones copied into the database, since no tool computes
the patch, and the sign-off's equivalence check then takes the new
netlist as ``files.synth``.
