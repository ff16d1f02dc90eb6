.. ------------------------------------------------------------
.. release.rst   release note of Holbeach-RDC
.. ------------------------------------------------------------

==========================
Holbeach-RDC release note
==========================

Holbeach-RDC is handed to chip integration as the hard macro
``holbeach_rdc``, which holds four placements of the hardened partition
``rdc_pair`` and eight SRAMs. The current release is 1.7, the commit
tagged ``v1.7``. The documents were corrected after the tag in one
figure: the loops acquire from every start for PR4 levels of 15 codes or
more, not 12 (integration notes section 6.3). It comes in three grades built from one checkout: the
136 MHz grade, laid out with release 1.1's flow stages, the last repair
stage and the capture ECO of each level; the 160 MHz grade (``s160``),
whose base layers carry spare cells and whose partition carries STATUS[3]
as a metal-only change, as in release 1.4; and the low-power grade
(``lp``) at the 136 MHz clocks, with its own RTL and spare cells, which
new 136 MHz designs take. Every level of every grade was laid out again
for release 1.6 from the mended RTL; release 1.7 makes the 160 MHz grade's
STATUS[3] change on that base again. Release 1.6 is commit 8dc58bb (tag
``v1.6``), release 1.5 commit 5e8b4cf (tag ``v1.5``), release 1.4 commit 890b4fd (tag ``v1.4``), release 1.3 commit
32b7e71 (tag ``v1.3``), release 1.2 commit ee10662 (tag ``v1.2``), release
1.1 commit 343cc9a (tag ``v1.1``), release 1.0 commit a5ea828 (tag
``v1.0``). Sections 3 to 9 and 11 keep the notes of the earlier releases.

1 Contents
==========

``make handoff`` builds one folder for each level of the 136 MHz grade
under ``build/handoff/``, ``make handoff GRADE=s160`` one for each level
of the 160 MHz grade under ``build/s160/handoff/``, and ``make handoff
GRADE=lp`` one for each level of the low-power grade under
``build/lp/handoff/``, each with a generated manifest. The table lists what each folder holds.

==========================  =================================================
View                        Corners or modes
==========================  =================================================
GDS                         merged with the kit's cells and the SRAMs
LEF abstract                pins, obstructions by layer, antenna values
Liberty timing model        slow (1.08 V, 125 C), typical, fast
Verilog netlist             with and without supply pins
SPEF                        slow with maximum RC, fast with minimum RC
SDC                         func (six clocks), shift, capture (one test clock a port)
==========================  =================================================

The 160 MHz grade's files come from the STATUS[3] change of its
partition and from its top's last repair stage, which times all three
modes at both corners (section 5). The low-power grade's come from each
level's last repair stage, which does the same (section 4). The 136 MHz
grade's come from each level's capture ECO after its last repair stage,
as in release 1.1 (section 8).
doc/integration.rst gives the pins, supplies, clocks, resets and budgets.

2 Release 1.7
=============

2.1 What changed and why
------------------------

Release 1.7 signs off the 160 MHz grade's STATUS[3] change on release
1.6's base. The 136 MHz and low-power grades, the RTL, the testbench and
the 160 MHz base are those of release 1.6.

- On release 1.6's base the change's partition failed the fanout limit:
  the change's MUX2 took ``u_station.addr_q[5]`` as its select, and the
  new base already gave that register 8 loads, the kit's limit. A change
  in metal cannot add a buffer, so the select now takes an existing
  inverter copy of the address bit, which has room, and the MUX2's inputs
  swap. The change uses the same 14 spare cells, reroutes 35 nets and
  changes no cell; the stage stops if any net it reads has no room
  (specification section 15.3, design review SP-6, run 45).
- The grade's hand-off views are written from the change again
  (``make handoff GRADE=s160``).

2.2 Figures
-----------

The 160 MHz grade with STATUS[3], with the sign-off command's library,
beside its base (runs 44 and 45):

=====================================  ====================  ====================
Figure                                 Base                  With STATUS[3]
=====================================  ====================  ====================
Setup, pair / top                      +0.160 / +0.352 ns    +0.160 / +0.352 ns
Hold, fast, pair / top                 +0.097 / +0.027 ns    +0.097 / +0.026 ns
Cells added, removed, resized, moved   n/a                   0, 0, 0, 0
Nets rerouted                          n/a                   35
Power at 160 MHz, pair / top           40.2 / 187.2 mW       40.2 / 187.2 mW
Strict antenna deck, pair / top        172.7 / 199.8         172.7 / 199.8
=====================================  ====================  ====================

3 Release 1.6
=============

3.1 What changed and why
------------------------

Release 1.6 mends the LOAD registers, which could read 0 after a stop of
their pair that followed a mark closely, in every grade, and lays out and
signs off every level of every grade again.

- LOAD registers. The station took a track's mark record, which the
  loader keeps on ``clk_smp``, into the LOAD registers on the ``clk_ring``
  edge after its toggle had crossed, while ``configured`` as sampled two
  edges earlier read 1. The pair reset of a stop clears the record,
  the toggle and ``configured`` at once, and could fall between the two
  edges, so the station took the cleared record. The record now passes a
  stage that both tracks of the station share, and reaches the LOAD
  registers only if ``configured`` still reads 1 in a sample taken one
  edge after the stage was loaded (specification section 6, interface
  section 11). The testbench's new run ``load_stop`` stops a pair 200 to
  900 ns after each of 56 COMMITs and fails on release 1.5's RTL.
- Area. The stage, the LOAD registers and each track's coefficient and
  asperity threshold registers load behind clock gates instead of enable
  multiplexers, which keeps the partition's placed utilization within its
  55% to 61% band in every grade.
- Layouts. The repair stages now restore a kept cell's orientation
  before its location; where a repair had flipped a cell, the old order
  moved it by a row. STATUS[3] is made on the new 160 MHz base from the
  same spare cells as in release 1.4. No ECO or metal change of an earlier
  release was left out: the 136 MHz grade's last repair stage and capture
  ECO and the 160 MHz grade's STATUS[3] change run on the new layouts.
- Documents. GAIN_STEP is limited to 10 in operation, the integration
  notes give the PR4 levels at which the loops acquire (section 6.3), the
  converter offset figure is plus or minus 2 codes, and interface
  section 3 gives the partition budgets that the constraints apply.

3.2 Figures
-----------

The figures of release 1.6's layouts with the sign-off command's
library (run 44):

=====================================  ======================  ======================  ======================
Figure                                 136 MHz grade           Low-power grade         160 MHz base
=====================================  ======================  ======================  ======================
Setup, pair / top                      +1.162 / +0.176 ns      +1.146 / +0.604 ns      +0.160 / +0.352 ns
Hold, fast, pair / top                 +0.075 / +0.071 ns      +0.086 / +0.145 ns      +0.097 / +0.027 ns
Power, pair / top                      35.4 / 166.7 mW         26.7 / 130.0 mW         40.2 / 187.2 mW
Cells after synthesis, pair / top      17,173 / 7,552          16,209 / 7,570          17,200 / 7,576
Placed utilization, partition          60.1%                   60.7%                   60.9%
Strict antenna deck, pair / top        178.1 / 197.5           195.5 / 198.2           172.7 / 199.8
=====================================  ======================  ======================  ======================

On this base the STATUS[3] change failed the partition's fanout limit;
release 1.7 mends it (section 2).

4 Release 1.5
=============

4.1 What changed and why
------------------------

Release 1.5 adds the low-power grade, for a sign-off power about 10%
below the 136 MHz grade's at the same clocks, and closes three points of
release 1.4. The 136 MHz and 160 MHz grades rebuild byte for byte.

- Low-power grade. The power of the 136 MHz grade by class, unit and cell
  type (specification section 16) showed register clock pins at half of
  each level's power and the asperity detector at a third of the
  partition's. The grade's asperity detector writes its residual and
  decision lines as circular buffers, one entry per sample behind a clock
  gate of its own, and each buffer's SRAM read capture register loads
  behind a gate that opens when read data arrives; both are proved equal
  to the released modules from reset (``make lp-asperity-proof``,
  ``make lp-capture-proof``). Both levels build their clock trees without
  size-16 cells. The partition draws 26.7 mW (34.4 mW before, goal
  30.9 mW) and the top 130.0 mW with its partitions (161.8 mW,
  goal 146.7 mW), its own logic 22.65 mW against 22.8 mW (runs 42 and 43).
- STATUS[3] bench. A chip reset with every COMMIT pending is read in the
  first frame after its release on every try, and a COMMIT refused while
  the bit is set is tried; both STATUS[3] configurations passed the
  release bars again (run 40).
- Last repair stage. Its closing figure was judged on the start's
  parasitics, since its own extraction was read back under names that the
  scenes already held. The low-power grade reads it into each scene; the
  older grades' stages are unchanged (run 41).
- Release 1.4 from fresh clones. Every final DEF of both grades rebuilt
  byte for byte, and every sign-off check passed but ``lock``, which the
  low-power grade's new limits changed after the tag (run 39).

4.2 Figures
-----------

The low-power grade's figures with the sign-off command's library,
beside the 136 MHz grade's (runs 38 and 43):

=====================================  ====================  ====================
Figure                                 136 MHz grade         Low-power grade
=====================================  ====================  ====================
Setup, pair / top                      +1.332 / +1.044 ns    +1.096 / +0.402 ns
Hold, fast, pair / top                 +0.099 / +0.034 ns    +0.080 / +0.131 ns
Power, pair / top                      34.4 / 161.8 mW       26.7 / 130.0 mW
Top's own logic                        23.97 mW              22.65 mW
Cells after synthesis, pair / top      17,427 / 7,552        16,504 / 7,570
Spare groups, pair / top               none                  16 / 8
=====================================  ====================  ====================

The grade's clock-pin slew at the asperity entries (159.9 ps, slow
corner), two unanalysed mutant survivors at its top, and the measures that
were not built stay open; the README lists them with the other open points.

5 Release 1.4
=============

5.1 What changed and why
------------------------

Release 1.4 gives the 160 MHz grade base layers with spare cells, so that
a function change after the next tape-out can be made in metal alone, and
makes the first such change, STATUS[3] commit pending, on them. It also
finds the cause of release 1.3's fresh-clone ``rtl`` failure. The 136 MHz
grade is unchanged: it gets neither spares nor the new bit.

- Sign-off environment. The sign-off command's solver stalls where
  ``TERM`` is unset and ``TMPDIR`` is unset or long, and the partition's
  ``rtl`` check then fails on a good netlist; in fresh clones at two paths
  it passed wherever ``TERM`` was set (run 35). ``make signoff`` sets both.
- Spare cells. A stage after the floorplan adds 16 groups in the
  partition and 8 at the top, fixed, with every input on the group's tie
  cells and each flop on a real domain's clock, reset and chain
  (specification section 15). The partition's placed utilization is 60.7%
  with 3,222 um2 of spares (0.57% of its core), within its band. Both
  levels were closed and signed off again (run 36). The partition's last
  repair stage now repairs setup to a 0.06 ns margin, which keeps its
  view's minimum period at 6.162 ns.
- STATUS[3]. The RTL change, one line of the station's read mux, and the
  testbench change are patches in ``eco/`` that make applies to a copy.
  A stage on the partition's last repair stage's database connects 14
  spare cells of the two nearest groups and reroutes 36 nets, with no cell
  added, removed, resized or moved (run 37). The top keeps its layout and
  is signed off again with the changed partition's views (run 38).

5.2 Figures
-----------

The grade's figures after the change, with the sign-off command's
library, beside the base's (runs 36 and 38):

=====================================  ====================  ====================
Figure                                 Base                  With STATUS[3]
=====================================  ====================  ====================
Setup, pair / top                      +0.233 / +0.086 ns    +0.233 / +0.086 ns
Hold, fast, pair / top                 +0.099 / +0.014 ns    +0.099 / +0.014 ns
Cells added, removed, resized, moved   n/a                   0, 0, 0, 0
Nets rerouted                          n/a                   36
Power at 160 MHz, pair / top           40.3 / 188.4 mW       40.3 / 188.4 mW
=====================================  ====================  ====================

6 Release 1.3
=============

6.1 What changed and why
------------------------

Release 1.3 adds the 160 MHz grade, ``s160``, a block of its own with the
same RTL, model and testbench, the same outline, partition placements,
SRAM column and pins, and its four sample clocks at 6.25 ns (setup
uncertainty 0.188 ns). Release 1.1's layouts met 6.25 ns in setup at the
slow corner (run 27), but they were built for 7.35 ns, and hold, the fast
corner, capture mode, IR drop and power were not timed at the faster
clock. Both levels are therefore synthesized, placed, clock-tree
synthesized and routed again for the grade (runs 31 and 32). The
specification gives the grade in section 14, the integration notes in
section 14.

- Constraints. The functional SDC of each level sets the sample period
  and its setup uncertainty in one place, chosen by ``GRADE``, and takes
  every bound that followed 7.35 ns from it: the Gray pointer and other
  crossings, ``rst_n`` and ``quiesce`` (3.25 ns at the top, 3.0 ns in the
  partition). The AFE split stays 3.3 ns outside the block, 1.5 ns of top
  wire and 1.262 ns in the partition. The 136 MHz grade's constraints, as
  the timer writes them back, are release 1.2's in all three modes at
  both levels (``make check-sdc-136``).
- Flow. ``GRADE=s160`` builds the grade under ``build/s160`` from the same
  scripts. Its clock tree, global route and last repair stage time
  ``func``, ``shift`` and ``capture`` together, and the last repair stage
  times every mode at both corners, repairs only what misses and passes
  the database through unchanged otherwise (design review S160-1). The
  capture ECO of release 1.1 is not run for the grade. The partition was
  closed with setup slack of at least zero in the flow with the kit's
  library, from which its views are written (S160-2); its view's minimum
  period on ``clk_smp`` is 6.097 ns. The partition's clock tree keeps the
  inverter and buffer cells of the 136 MHz grade's tree, and the top reads
  its constraints after its scenes. The default grade's stages run as
  released, and ``make signoff`` rebuilt its six final DEFs byte for byte
  from a fresh clone (run 33).
- Sign-off. Both configurations of the grade gave SIGNOFF PASS (run 32)
  and passed the release bars (run 34). From a fresh clone, ``make
  signoff GRADE=s160`` rebuilt both levels byte for byte, but the sign-off
  command's ``rtl`` check failed the partition there twice (run 34).
- Checks. The flat check reads either cell library revision, and the
  grade's own checks run it with both. The hierarchy hold check now takes
  the port references out of its comparison, which showed that the views'
  hold figures were within 0.014 ns of flat timing, not 0.138 ns (run 32).
- CI runs the grade's lock, design and bench checks, at 6.25 ns, in
  place of the copies under ``tests/clocks``, which were removed, and
  places the grade's partition through its first global placement with
  its early check.

6.2 Figures
-----------

The table compares the grades. The 160 MHz grade's figures come from its
whole sign-off runs and own checks (run 32), the 136 MHz grade's from
runs 22 and 29.

==================================  =========================  =========================
Figure                              136 MHz grade              160 MHz grade
==================================  =========================  =========================
Sample clock                        7.35 ns                    6.25 ns
Verdicts, pair and top              PASS, PASS (run 29)        PASS, PASS (run 32)
Setup, pair / top, slow corner      +1.332 / +1.044 ns         +0.158 / +0.051 ns
Hold, pair / top, worst mode        +0.099 / +0.034 ns         +0.097 / +0.119 ns
Flat setup / hold, kit's library    +0.923 / +0.040 ns         +0.247 / +0.097 ns
Skew, worst domain, flat            0.466 ns                   0.455 ns
Insertion, sample clocks, flat      2.563 ns                   2.352 ns
Static IR drop, pair / top          0.075% / 0.63%             0.115% / 0.61%
Power, pair / top, workload         34.4 / 161.8 mW            40.6 / 189.0 mW
Cells after synthesis, pair / top   17,427 / 7,552             17,422 / 7,576
Partition utilization, final        62.3%                      62.3%
Coverage, pair / top                96.1/95.2%, 97.2/95.9%     96.1/95.2%, 97.2/95.9%
Mutants, pair / top, all            30 of 30, 28 of 30         30 of 30, 28 of 30
Deliberate faults, pair / top       4 of 4, 9 of 9             4 of 4, 9 of 9
==================================  =========================  =========================

7 Release 1.2
=============

7.1 What changed and why
------------------------

Release 1.2 changes no RTL, constraint or layout. It prepares a faster
speed grade, with the sample clocks at 160 MHz, and completes the
datasheet.

The testbench of release 1.1 fixed its clock periods and did not read the
``+period_ns`` that the sign-off command passes. It now takes the sample
period from ``+period_ns``, the formatter's from ``+fmt_period_ns`` and the
ring's from ``+ring_period_ns``, with the old values as defaults, and
every wait, window and watchdog follows them (run 25, design review R4-1).
At the default periods the twelve listed runs print the same 408 lines as
with release 1.1's testbench. At 6.25 ns sample clocks every listed run
passes on the RTL and on the synthesized and final netlists of both
levels, where the buffers overflow under back-pressure, the formatter port
carries 1,000 words per 1,000 cycles and each partition is stopped and
restarted four times under load. Copies of the design files with 6.25 ns
sample clocks lie under ``tests/clocks/``, and the sign-off command's bench
check passes on them and fails with release 1.1's testbench.

The testbench also takes a converter offset (``+afe_offset=N``) and
reports errors by interpolator phase. The channel keeps the bound of 1 bit
error in 1,000 per track at offsets up to plus or minus 2 codes (run 26,
design review R4-2), which the specification's datasheet (section 12.2)
and the integration notes (section 6.3) now give.

Release 1.1's layouts were timed with the sample clocks at 6.25 ns and
every other constraint as released (run 27). No endpoint fails at either
level or flat, and the block as laid out meets 165.6 MHz flat and
162.1 MHz at each level. The study found that the sign-off command and the
flow read two revisions of the standard-cell library (design review R4-3,
integration notes section 9.5). The top's three surviving mutants are
proved equivalent on their units by the equivalence checker (run 28,
design review section 2).

7.2 Figures
-----------

Both ECO configurations were signed off whole with the new testbench
(run 29) and passed the release bars (run 30). The figures below compare
them with release 1.1's.

==================================  =========================  =========================
Figure                              rdc_pair                   holbeach_rdc
==================================  =========================  =========================
Verdict, run 29                     SIGNOFF PASS, 31 passed    SIGNOFF PASS, 33 passed
Record check                        16 of 16 within 2%         16 of 16 within 2%
Setup, hold func, hold shift        as run 22                  as run 22
Listed runs, RTL and gates          16 of 16, 24 of 24         20 of 20, 24 of 24
Listed runs at 6.25 ns (run 25)     12 of 12, 4 starts each    12 of 12, 4 starts each
Setup at 6.25 ns (run 27)           +0.150 ns                  +0.104 ns, flat +0.207 ns
Converter offset (run 26)           n/a                        plus or minus 2 codes
==================================  =========================  =========================

8 Release 1.1
=============

8.1 What changed and why
------------------------

Release 1.0 timed two modes, ``func`` and ``shift``. Scan test also
captures: one test clock pulse with ``scan_en`` low loads every scan flop
from its functional input, so every path that crosses domains in functional
mode becomes a path of one clock, and its hold must be met or the pattern
fails on the tester. Run 18 had reported the worst such hold, -0.040 ns,
without judging it. Release 1.1 adds the capture mode at both levels
(specification sections 3.1 and 3.2), with 0.20 ns allowed between any two
of the chip's clock ports and 0.12 ns more between a partition's two clock
pins. Timed so, the layouts of release 1.0 fail flat at 474 endpoints, worst
-0.240 ns at the fast corner (run 21). Of the 471 that its listing
names, 431 lie between the partition's ``clk_smp`` and ``clk_ring``
registers, 39 at the top's write-side synchronizers of the read pointers
and one at ``quiesce``.

The repair is an ECO on each level's released database (design review
R3-3): 254 delay cells in the partition and 61 at the top, before the
capturing flops, in free sites, with no start cell moved, resized or
removed, only the touched nets routed again, then fill, GDS and views. The
partition changes in all four placements, and the top takes its new views.
The RTL and the scripts that build release 1.0 are unchanged; ``make``
rebuilds release 1.0 and applies the ECO.

The integration notes said that the scan chains cross between the six
clock trees, so that shift hold depended on the skew between the ports.
The chains do not: timed flat with one test clock per port, no shift path
runs between two ports' trees (run 21), and the paths behind that statement
were capture paths. The notes are corrected (sections 4.2, 4.3 and 9.4).

8.2 Frozen figures
------------------

Each changed level has its own sign-off configuration with the locked
limits, ``signoff/rdc_pair_eco.toml`` and ``signoff/holbeach_rdc_eco.toml``.
Their frozen tables compare the final layout with release 1.0's: ports,
pins, outline, placement and clock tree are kept, and the logic differs by
buffers alone. Both give SIGNOFF PASS with ``--record`` (run 22) and pass
the release bars (run 23).

==================================  ===================  ===================
Figure (run 22)                     rdc_pair             holbeach_rdc
==================================  ===================  ===================
Cells added, moved, removed         254, 0, 0            61, 0, 0
Cells resized                       0                    0
Nets rerouted                       554                  138
Capture hold, fast / slow corner    +0.099 / +0.337 ns   +0.063 / +0.224 ns
Flat capture hold, fast / slow      flat                 +0.040 / +0.212 ns
==================================  ===================  ===================

9 Targets and results, 136 MHz grade, release 1.1
=================================================

The main figures of release 1.1 (run 22) are listed below against the
specification's limits, with release 1.0's (run 18) where they differ.
Release 1.2 gave the same figures with its testbench (run 29). The
README's table gives the rest.

==================================  =========================  =========================
Figure                              rdc_pair                   holbeach_rdc
==================================  =========================  =========================
Setup slack, slow corner            +1.332 ns (1.0: +1.436)    +1.044 ns
Hold slack, fast corner, func       +0.099 ns (1.0: +0.090)    +0.111 ns
Hold slack, fast corner, shift      +0.100 ns (1.0: +0.087)    +0.034 ns
Hold slack, capture, fast / slow    +0.099 / +0.337 ns         +0.063 / +0.224 ns
Flat setup and hold (func)          flat                       +0.923 ns, +0.094 ns
Flat capture hold, fast / slow      flat                       +0.040 / +0.212 ns
Flat skew, worst domain (0.7 ns)    flat                       0.466 ns
Static IR drop (limit 1.5%)         0.075%                     0.63%
DRC, LVS, router violations         clean, clean, 0            clean, clean, 0
Strict antenna deck (limit 200)     190.0                      198.6
Last global route overflow          0 (release 1.0)            0 (release 1.0)
Listed testbench runs               16 of 16                   20 of 20
Coverage, lines and branches        96.1%, 95.2%               97.2%, 95.9%
Mutants, all and control            30/30, 20/20               28/30, 19/20
Deliberate faults caught            4 of 4                     9 of 9
==================================  =========================  =========================

Over channel seeds 121 to 240, 100,000 bits per track without stops, no
bit error was seen in 94.45 million compared bits (run 17). Before the
change of the taps the same runs gave 726 errors in 235 events, with 2
bursts and a cycle slip, where a few wrong slicer decisions near half a
sample pushed the timing loop off its alignment.

10 Known limitations
====================

* Capture hold holds with 0.20 ns between any two clock ports at either
  corner. A chip that leaves more must time the block flat in capture
  mode with its own arrivals.
* ATPG must mask the 32 read-data capture registers of each SRAM
  (``u_buffer*.u_rd.capture_q``), which load ``B_DOUT`` in a capture cycle.
* One of the partition's 254 delay cells went on a functional path
  (``afe_sample[10]`` to ``u_trk1.sample_q[4]``) whose functional hold was
  below the ECO's margin, and took 0.104 ns of that path's setup (run 22).
* The partition's timing views read hold up to 0.137 ns better than flat
  timing at the sample inputs and give no hold arc at ``quiesce``, so the
  block must be timed flat with both netlists and their parasitics (runs
  13 and 22).
* The top's three surviving mutants are proved equivalent in functional
  mode on their units (run 28), but the sign-off mutant check, which does
  not read the proofs, still counts them as survivors.
* The sign-off command and the flow read two revisions of the
  standard-cell library, which differ by up to 0.24 ns in setup (run 27).
* The converter must hold its offset within plus or minus 2 codes, since
  the block has no offset loop (run 26). At 3 codes a start near a 1%
  bit-rate offset can lock after decided bit 2,000 or slip by one bit.
* The sign-off command's ``rtl`` check fails a good netlist where
  ``TERM`` is unset and ``TMPDIR`` is unset or long (run 35); ``make
  signoff`` and CI set both.
* The 160 MHz grade's margins are thin: setup +0.160 ns at the partition
  and +0.352 ns at the top by the sign-off command, the top's hold in
  shift mode at the fast corner +0.027 ns (+0.026 ns with STATUS[3]), and
  the strict antenna deck's worst ratio 199.8 at the top (runs 44 and 45).
* The STATUS[3] bench can read a station before its first load after a
  chip reset at ``u_pair0`` only; the other pairs read 0 at their first
  frame in any case (run 40).
* DRC density was not checked.
* The test channel's figures hold for the track's default settings only.
* The testbench's COMMIT run needs sample periods above 5.33 ns at a
  40 ns ring clock (run 25).

11 Release 1.0
==============

Release 1.0 is commit a5ea828 (tag ``v1.0``). Both levels gave SIGNOFF PASS
in the whole sign-off runs of run 18 and passed the release bars (run 19),
and the own checks passed on the same layouts. ``make signoff`` from a
fresh clone of the release commit with an empty build folder passed all 13
steps in 81 minutes, gave SIGNOFF PASS at both levels and rebuilt both final
DEFs byte for byte (run 20). Its limitations, as released, were these:

* In shift mode the data pin of a synchronizer's first stage in
  ``u_pair1`` had a flat hold slack of -0.040 ns at the fast corner (run
  18). The chains do not use that pin; a capture cycle does, and release
  1.1 times and repairs it.
* The notes asked for the test clock to reach the six clock ports within
  0.05 ns in shift mode. Run 21 showed that shift does not depend on the
  skew between the ports.
* The partition views read hold up to 0.138 ns better than flat timing.
* The top's three surviving mutants were argued, not proved; DRC density
  was not checked; the channel figures hold for default settings only.
