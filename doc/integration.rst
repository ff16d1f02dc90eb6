.. ------------------------------------------------------------
.. integration.rst   holbeach_rdc as a hard macro in the chip
.. ------------------------------------------------------------

=========================================
Holbeach-RDC Integration Datasheet
=========================================

``holbeach_rdc`` is handed to the chip as one hard macro of
2,570.40 um x 1,606.50 um in IHP SG13G2. It holds the four partitions
``u_pair0`` to ``u_pair3``, the column of eight two-port SRAMs and the
top's own logic, and it has its own power grid up to TopMetal2. Every
view that the chip needs stands in ``build/handoff/holbeach_rdc/``
(section 11), all taken from the output of release 1.1's capture ECO
stage (section 13.5). The
partition's folder ``build/handoff/rdc_pair/`` is needed only to time the
block flat. The ports, the ring protocol and the registers are given in
the Holbeach-RDC Interface Specification, and the function in the
Holbeach-RDC Read Channel Specification.

Each figure names the run it comes from. Run 07 is an earlier recorded
sign-off of both levels. Run 18 rebuilt both levels after the change of
the interpolator's taps, and its whole sign-off passed at both levels on
commit 7bfb537; those are release 1.0's layouts. Release 1.1 added delay
cells to them by the capture ECO and kept ports, pins, supplies, outline,
placement and clock trees, so run 18's figures of these stand for release
1.1 too. Runs 21 and 22 measured what the ECO changed: capture timing,
hold and setup at both levels, the views check and the manifest. The other
figures keep the run that made them.

1 Outline and pins
==================

1.1 Outline
-----------

The block is a rectangle with its origin at the south-west corner. Its
main figures are listed below.

==============================  ===================================================
Item                            Value
==============================  ===================================================
Size                            2,570.40 um x 1,606.50 um (4.129 mm2), run 18
Aspect                          1.6 : 1, wider than tall
Rows and sites                  3.78 um rows, 0.48 um sites (``CoreSite``)
Signal routing                  Metal1 to Metal5
Supply grid                     Metal1 rails, Metal5, TopMetal1 and TopMetal2 straps
Pins                            424 signal pins, ``VDD`` and ``VSS``
Supplies                        one domain, 1.2 V nominal
==============================  ===================================================

The partitions fill the west part of the block in a row, each with a
39.84 um channel east of it, behind a 39.84 um band of port buffers along
the west edge. The SRAM column and a 100 um strip with the formatter
port, the ring controller and the reset and stop controllers take the
east part.

1.2 Pin map
-----------

The pins are grouped by interface on the four edges, so that each group
faces the logic that uses it. Pins on the west and east edges are Metal3
shapes of 0.72 um x 0.2 um, and pins on the south and north edges are
Metal4 shapes of 0.2 um x 0.72 um, all at the die edge. The table gives
each group with the span that its pins take along the edge, measured
from the south-west corner, as the hand-off LEF of run 18 gives them.

==========  =================================================  ======  ============================
Edge        Ports                                              Layer   Span (um)
==========  =================================================  ======  ============================
West        ``afe_sample0[5:0]``                               Metal3  y 372.86 to 377.26
West        ``afe_sample1[5:0]``                               Metal3  y 412.34 to 416.74
West        ``afe_sample2[5:0]``                               Metal3  y 441.74 to 446.14
West        ``afe_sample3[5:0]``                               Metal3  y 467.78 to 472.18
West        ``clk_smp0``, ``afe_clk_stop[0]``                  Metal3  y 738.26 to 739.30
West        ``clk_smp1``, ``afe_clk_stop[1]``                  Metal3  y 778.58 to 779.62
West        ``clk_smp2``, ``afe_clk_stop[2]``                  Metal3  y 827.30 to 828.34
West        ``clk_smp3``, ``afe_clk_stop[3]``                  Metal3  y 866.78 to 867.82
West        ``afe_sample0[11:6]``                              Metal3  y 1,134.74 to 1,139.14
West        ``afe_sample1[11:6]``                              Metal3  y 1,160.78 to 1,165.18
West        ``afe_sample2[11:6]``                              Metal3  y 1,189.34 to 1,193.74
West        ``afe_sample3[11:6]``                              Metal3  y 1,229.66 to 1,234.06
South       ``wbus_in[35:0]``                                  Metal4  x 427.10 to 460.90
South       ``wbus_in[71:36]``                                 Metal4  x 851.42 to 885.22
South       ``wbus_in[107:72]``                                Metal4  x 1,275.74 to 1,309.54
South       ``wbus_in[143:108]``                               Metal4  x 1,700.06 to 1,733.86
North       ``wbus_out[35:0]``                                 Metal4  x 428.06 to 461.86
North       ``wbus_out[71:36]``                                Metal4  x 852.38 to 886.18
North       ``wbus_out[107:72]``                               Metal4  x 1,276.70 to 1,310.50
North       ``wbus_out[143:108]``                              Metal4  x 1,701.02 to 1,734.82
East        ``clk_fmt``, ``fmt_ready``, ``fmt_valid``,         Metal3  y 643.34 to 782.98
            ``fmt_stop_req[3:0]``, ``fmt_data[31:0]``,
            ``fmt_track[2:0]``, ``fmt_pair_parked[3:0]``
East        ``clk_ring``, ``rst_n``, ``scan_en``,              Metal3  y 823.94 to 962.74
            ``test_mode``, ``ring_in[8:0]``,
            ``ring_out[8:0]``, ``scan_in[5:0]``,
            ``scan_out[5:0]``
==========  =================================================  ======  ============================

The west edge carries 56 pins, the south and north edges 144 each and the
east edge 80. The bits of each AFE and write-data group are placed in
bit order. The pins of the two east groups are placed in no fixed order
within their spans, and the LEF gives each one. The floorplan holds each
group within the region below in every layout of the block.

=========================================  ============================================
Group                                      Region allowed by the floorplan (um)
=========================================  ============================================
``afe_sample`` k ``[5:0]``                 y 347.42 + 40 k to 377.42 + 40 k, west
``afe_sample`` k ``[11:6]``                y 1,109.09 + 40 k to 1,139.09 + 40 k, west
``clk_smp`` k, ``afe_clk_stop[k]``         y 738.25 + 40 k to 748.25 + 40 k, west
``wbus_in`` and ``wbus_out`` slice c       x 426.32 + 424.32 c to 462.16 + 424.32 c
Formatter port and ``clk_fmt``             y 643.25 to 783.25, east
Ring, reset, test and ``clk_ring``         y 823.25 to 963.25, east
=========================================  ============================================

2 Routing over the block
========================

The block leaves no layer free above it. Its LEF closes every layer from
Metal1 to TopMetal2 over the whole outline, and only the pins are open
(run 18). Inside the block Metal5 carries the AFE samples and the
partitions' words east-west over the partitions, and TopMetal1 and
TopMetal2 carry the block's grid. Chip wires must therefore go around
the block, and they reach it at its pins alone. The write-data pins leave
the south and north edges at four places 424.32 um apart, in line with
the channels east of each partition.

3 Supply
========

3.1 Supply pins
---------------

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the
SRAMs, whose ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to it
inside. The grid is listed below by layer.

============  ===========  ===========================================================
Layer         Direction    Straps
============  ===========  ===========================================================
Metal1        east-west    0.44 um rails on every cell row
Metal4        north-south  straps of the partitions, the partitions' supply pins
Metal5        east-west    1.6 um over the partitions at 40.32 um, 2.0 um over the SRAMs at 12 um
TopMetal1     north-south  2.2 um, VSS 22.2 um east of VDD, one pair every 75.6 um
TopMetal2     east-west    2.2 um, VSS 22.2 um north of VDD, one pair every 75.6 um
============  ===========  ===========================================================

The supply pins are listed below, as the hand-off LEF of run 18 gives
them.

=====  ==========  ======================================  =============================================
Net    Layer       Shapes                                  Position (um)
=====  ==========  ======================================  =============================================
VDD    TopMetal2   21 straps, 2.2 um, the whole width      y 16.28 + 75.6 n to 18.48 + 75.6 n, n = 0 to 20
VSS    TopMetal2   21 straps, 2.2 um, the whole width      y 38.48 + 75.6 n to 40.68 + 75.6 n, n = 0 to 20
VDD    TopMetal1   34 strap ends on each of south, north   x 13.46 + 75.6 n to 15.66 + 75.6 n, n = 0 to 33
VSS    TopMetal1   34 strap ends on each of south, north   x 35.66 + 75.6 n to 37.86 + 75.6 n, n = 0 to 33
=====  ==========  ======================================  =============================================

The TopMetal2 straps are the main pins. They run the whole width of the
block, and the chip grid must join every one of them on TopMetal2 at the
west and east edges. TopMetal2 is the last metal of the kit, so no
layer above can reach the block's grid inside the outline. The TopMetal1
strap ends at the south and north edges are pins as well, and a chip
grid may join them there on TopMetal1.

3.2 IR drop
-----------

The static IR-drop limit is 3% of the supply and is split between the
levels, because their drops add. A partition may drop 1.5% (18 mV at
1.2 V) inside itself, and the top may drop 1.5% from its TopMetal2 pins
to the partition and SRAM pins. Both shares of the 3% are given to the
block's two levels, counted from the TopMetal2 pins down, so the limits
leave none of it to the chip, and the chip's drop to those pins adds to
the block's. The measured drops are listed below.

=============================  ==========  ==========  ==========
Share                          Limit       Run 07      Run 18
=============================  ==========  ==========  ==========
Inside a partition             1.5%        0.087%      0.075%
Top, pins to partition pins    1.5%        0.42%       0.627%
=============================  ==========  ==========  ==========

The top's drop of run 18 is 7.5 mV. The block drew 161.8 mW in the
workload run of run 18 (158.6 mW in run 07). Of this, the four
partitions took 137.5 mW, each counted at the 34.36 mW of its own run,
and the eight SRAMs 0.36 mW.

4 Clocks
========

4.1 Clock ports
---------------

Six clock ports enter the block. In functional mode they are mutually
asynchronous, and each sample clock may be stopped by the AFE (section
5.2). The table gives each port's load, which is the capacitance of its
clock pin in the hand-off Liberty views of run 18 at the slow, typical
and fast corners. The view lumps the wire behind the pin into this
figure.

==============  ========  ======  ==========  =========  =========
Port            Period    Edge    Slow (fF)   Typ (fF)   Fast (fF)
==============  ========  ======  ==========  =========  =========
``clk_smp0``    7.35 ns   west    69.3        63.1       57.1
``clk_smp1``    7.35 ns   west    91.0        83.5       76.1
``clk_smp2``    7.35 ns   west    28.1        28.2       28.6
``clk_smp3``    7.35 ns   west    9.0         9.6        10.4
``clk_fmt``     7.518 ns  east    121.1       111.2      101.6
``clk_ring``    40 ns     east    11.7        12.0       12.5
==============  ========  ======  ==========  =========  =========

The insertion counts from the port to the latest register clock pin, and
the skew is the spread of the registers' mean arrivals within a domain.
Both come from the flat clock report of both levels in run 18, at the
slow and fast corners, and are listed below with their limits.

==============  ==========  ==========  ==========  ==========  ========  ==========
Port            Insertion   Insertion   Skew        Skew        Limit     Limit
                slow        fast        slow        fast        skew      insertion
==============  ==========  ==========  ==========  ==========  ========  ==========
``clk_smp0``    2.048 ns    0.855 ns    0.340 ns    0.090 ns    0.7 ns    4.6 ns
``clk_smp1``    2.082 ns    0.884 ns    0.203 ns    0.100 ns    0.7 ns    4.6 ns
``clk_smp2``    2.563 ns    1.030 ns    0.365 ns    0.129 ns    0.7 ns    4.6 ns
``clk_smp3``    2.469 ns    1.066 ns    0.467 ns    0.189 ns    0.7 ns    4.6 ns
``clk_fmt``     1.427 ns    0.638 ns    0.322 ns    0.162 ns    0.7 ns    2.7 ns
``clk_ring``    2.357 ns    0.989 ns    0.320 ns    0.103 ns    0.7 ns    4.6 ns
==============  ==========  ==========  ==========  ==========  ========  ==========

In run 07 the worst figures at the slow corner were 2.316 ns of insertion
on the sample clocks, 2.155 ns on ``clk_ring`` and 1.445 ns on
``clk_fmt``, and 0.510 ns of skew on ``clk_smp3``. The typical clock
slew at the top was 110.0 ps in the sign-off of run 18 (107.5 ps in
run 07).

Each port's tree is the top's tree to its buffers and registers with the
partitions' own trees behind it. The top balances its tree to the buffer
column against the tree inside the partition, and it delays the earlier
of each partition's two clock pins until both arrive within half a buffer
stage at the slow corner (run 05).

4.2 Shift mode
--------------

In shift mode the tester drives one 25 MHz test clock (``clk_test``,
40 ns) onto all six clock ports, with ``scan_en`` and ``test_mode`` high
and ``rst_n`` high. No chain mixes the trees of two clock ports: timed
flat with one test clock per port, no path that the chains use runs
between two ports' trees, so shift does not depend on the skew between
the ports (own check ``check-shift-ports``, run 21: 30,963 endpoints at
the fast corner, none between two ports apart from 1,092 data pins of
scan flops, which only a capture cycle uses). Earlier editions of these
notes said that the chains cross between the trees; the paths behind
that statement (run 05, run 18) were such data pins. The thinnest flat
shift hold figures at the fast corner are listed below, with the 0.05 ns
of hold uncertainty counted.

=============================================  ==========================  ==========================
Path                                           Run 18 (release 1.0)        Run 22 (release 1.1)
=============================================  ==========================  ==========================
Every path that shift uses                     +0.094 ns                   +0.094 ns
Scan chain (``SCD`` pin)                       +0.122 ns                   +0.122 ns
=============================================  ==========================  ==========================

4.3 Capture mode
----------------

A capture cycle is one pulse of the test clock on all six clock ports with
``scan_en`` low, ``test_mode`` high and ``rst_n`` high. Every register is
a scan flop and loads its functional input; clock gates follow their
functional enables; the SRAMs are clocked and act on the shifted state
(specification section 3.1). The capture constraints of each level
(``NAME.capture.sdc`` in the hand-off) create one 40 ns test clock on each
clock port.

The chip may bring the test clock to any two of the six clock ports up to
**0.20 ns** apart, at either corner and in either direction (specification
section 3.2). The block is timed with that allowance between every two
ports' clocks, flat and at each level, and its capture hold is met with it
(run 22). A chip that cannot hold its test clock ports within 0.20 ns of
each other must time the block flat in capture mode with its own
arrivals. Shift mode needs no such allowance (section 4.2).

ATPG must mask one set of captures: the 32 read-data capture registers of
each SRAM, ``u_buffer*.u_rd.capture_q``, which load the SRAM's ``B_DOUT``
and so a value that the chains do not set. The constraints have no false
or multicycle path in this mode.

=============================================  ==========================  ==========================
Capture hold, flat, both levels                Release 1.0 (run 21)        Release 1.1 (run 22)
=============================================  ==========================  ==========================
Fast corner                                    -0.240 ns, 474 endpoints    +0.040 ns, none failing
Slow corner                                    -0.085 ns, 8 endpoints      +0.212 ns, none failing
=============================================  ==========================  ==========================

5 Reset and clock stop
======================

5.1 Reset
---------

``rst_n`` is active low and asserts the reset of every domain
asynchronously, without a clock. Each domain leaves reset through a
synchronizer of its own clock, so its clock must run for the release.
The release at the ports is listed below.

=============  ==================================================================
Domain         Release after ``rst_n`` rises
=============  ==================================================================
``clk_fmt``    inputs acted on from the third rising ``clk_fmt`` edge
``clk_ring``   ring frames acted on from the third rising ``clk_ring`` edge
``clk_smp`` k  after 16 running cycles (118 ns), then the first load and sample 0
=============  ==================================================================

A release that meets a synchronizer's setup window may come one cycle
later. While ``rst_n`` is low, ``fmt_valid``, ``fmt_data``,
``fmt_track``, ``fmt_pair_parked``, ``afe_clk_stop``, ``wbus_out`` and
``scan_out`` are 0 and ``ring_out`` is idle (9'h000). The functional
constraints bound ``rst_n`` to 7.35 ns from the pin to the six
synchronizers and set no hold check on it. In test mode ``rst_n`` must
be held high while the chains shift.

5.2 Stop and restart
--------------------

A pair is stopped by a level on ``fmt_stop_req[k]`` or by the ring's
STOP_REQ[k]. The block then lets its tracks finish their words, drains
the pair's buffers through the formatter port and resets the pair. The
sequence as seen at the ports is listed below.

=====  =================================================================================
Step   Ports
=====  =================================================================================
1      ``fmt_stop_req[k]`` rises, sampled on ``clk_fmt``. One cycle at 1 starts a whole
       sequence.
2      The pair's remaining words leave at ``fmt_data`` as ``fmt_ready`` takes them.
3      ``afe_clk_stop[k]`` rises when the pair enters its reset step.
4      The AFE stops ``clk_smp`` k within 56 ``clk_fmt`` cycles (421 ns).
5      ``fmt_pair_parked[k]`` rises once the pair's last word has been accepted.
6      ``fmt_stop_req[k]`` falls (and STOP_REQ[k] is 0).
7      ``afe_clk_stop[k]`` and ``fmt_pair_parked[k]`` fall together, no sooner than 64
       ``clk_fmt`` cycles (481 ns) after step 3.
8      The AFE restarts ``clk_smp`` k. After 16 running cycles the pair loads its settings
       and its tracks start from sample 0.
=====  =================================================================================

The block holds ``afe_clk_stop[k]`` and the pair reset for at least 64
``clk_fmt`` cycles, even when the request is withdrawn early, so the
clock is stopped at least 8 cycles (60 ns) before the pair can leave
reset. The AFE must meet the 56-cycle stop response, and it must keep
``clk_smp`` k running while ``afe_clk_stop[k]`` is 0, because the stop
sequence and the reset release both need clock cycles. The other pairs,
the formatter port, the ring and the write-data bus run on through a
stop. ``afe_clk_stop`` is a ``clk_fmt`` level that the AFE reads on its
own clock. The functional constraints bound it to one ``clk_fmt`` period
(7.518 ns) from the register to the pin, with no hold check.

If 2,048 ``clk_fmt`` cycles pass in the drain because ``fmt_ready`` is
held low, the words left are discarded and counted in DISCARDk, and the
sequence goes on from step 3.

6 Port budgets
==============

6.1 Budgets
-----------

Each budget is a delay outside the block, counted from the mean arrival
of the port's clock at its registers. An input budget is the delay
allowed outside the block before the pin, and an output budget is the
delay required outside the block after the pin. The functional budgets
are listed below by interface. The minimum delay of every port is 0.

==================  ==============================================  ==============  =========  ==========
Interface           Ports                                           Clock           Input      Output
==================  ==============================================  ==============  =========  ==========
AFE                 ``afe_sample0`` to ``afe_sample3``              ``clk_smp`` k   3.3 ns     n/a
Formatter port      ``fmt_ready``, ``fmt_stop_req``                 ``clk_fmt``     3.0 ns     n/a
Formatter port      ``fmt_valid``, ``fmt_data``, ``fmt_track``,     ``clk_fmt``     n/a        3.4 ns
                    ``fmt_pair_parked``
Write-data bus      ``wbus_in``, ``wbus_out``                       ``clk_fmt``     4.1 ns     4.1 ns
Register ring       ``ring_in``, ``ring_out``                       ``clk_ring``    16 ns      16 ns
Scan chain c        ``scan_in[c]``, ``scan_out[c]``                 chain clock     2.0 ns     2.0 ns
==================  ==============================================  ==============  =========  ==========

The chain clock of ``scan_in[c]`` and ``scan_out[c]`` is ``clk_smp`` c for
chains 0 to 3, ``clk_fmt`` for chain 4 and ``clk_ring`` for chain 5. In
shift mode every input and output has 16 ns outside against ``clk_test``.
``rst_n`` and ``afe_clk_stop`` are asynchronous levels with a maximum
delay inside the block and no hold check (section 5). Every input is
timed behind an ``sg13g2_buf_4`` and every output into 10 fF. The AFE,
formatter, ring and write-data budgets are locked limits of the
sign-off, and the scan and shift budgets stand in the block's sign-off
configuration.

6.2 Derivation
--------------

The AFE budget of 3.3 ns is the delay of a sample outside the block.
Inside the block a sample still crosses the west band and, for
partitions 1 to 3, runs on Metal5 over the partitions on its way to its
partition, for which the top keeps up to 1.5 ns. The partition is
therefore given 4.8 ns outside its own pins (3.3 ns and 1.5 ns).

The formatter and write-data budgets are those of the Interface
Specification, section 2, and are not split further inside the block.
The formatter port's outputs are registered, and no output depends
combinationally on ``fmt_ready``. The ring budgets give the chip 16 ns
of the 40 ns ring period on each side. Inside the block, each partition
keeps 16 ns of the ring period at its pins, with 24 ns outside it for
the stations on either side and the wire between them.

``rst_n`` clears all six reset synchronizers at once and each releases in
its own domain, so only a bound of one sample period is kept. ``quiesce``
enters each partition as a ``clk_fmt`` level for the partition's own
synchronizer, and its 7.35 ns crossing bound is split into 4.35 ns in the
top and 3.0 ns from the partition pin to the first stage, both inside
the block.

6.3 Converter offset
--------------------

The loops acquire with the default equalizer from every start, at any
sample rate from the bit rate to 1% above it, for PR4 levels of 15 codes
or more at ``afe_sample`` (18 codes nominal). Below 15 codes some starts
near the bit rate never acquire: with 0.7 code rms noise and rates up to
0.05% above the bit rate, 41 of 8,000 starts at 14 codes, 144 of 4,000
at 13 codes and 478 of 4,000 at 12 codes, against none of 23,500 starts
at 15 codes over the whole range (a study with the arithmetic of
specification section 2, 16,000 samples from each start). In some such
starts the gain stays at 1.0 with every gain output inside the slicer
dead zone of 16, so neither loop moves; in the others the gain settles
and the decisions stay wrong.

The block has no offset loop, so the DC offset of each track's converter,
in codes at ``afe_sample``, must stay within plus or minus 2 codes, at
which every start acquires before decided bit 2,000 (run 26: longest
acquisition 1,265 outputs). At plus or minus 3 codes a start at a
bit-rate offset near 1% can still be acquiring at decided bit 2,000 or
slip by one bit, although none of the 1,920 starts of run 26 did. At 4
codes 44 of 1,920 tracks failed the bound of 1 bit error in 1,000
decided bits, one of which never locked (run 26). The figures hold for
the default equalizer, whose taps sum to 64. Taps with another sum scale
the offset that reaches the slicer in the same proportion.

7 Write-data bus
================

The formatter's 144-bit write-data bus passes through the block from the
south edge (``wbus_in``) to the north edge (``wbus_out``). It is
registered exactly twice on ``clk_fmt``, so ``wbus_out`` follows
``wbus_in`` by two ``clk_fmt`` cycles. A pair stop does not affect it.
The bus is split into four slices of 36 bits, and slice c (bits
[36c+35:36c]) crosses the partition row in the channel east of
``u_pair`` c. The slices are listed below.

=======  ===========================  ===========================  ==================
Slice    ``wbus_in`` pins, south      ``wbus_out`` pins, north     Channel x (um)
=======  ===========================  ===========================  ==================
0        ``wbus_in[35:0]``            ``wbus_out[35:0]``           424.32 to 464.16
1        ``wbus_in[71:36]``           ``wbus_out[71:36]``          848.64 to 888.48
2        ``wbus_in[107:72]``          ``wbus_out[107:72]``         1,272.96 to 1,312.80
3        ``wbus_in[143:108]``         ``wbus_out[143:108]``        1,697.28 to 1,737.12
=======  ===========================  ===========================  ==================

The rank-1 registers of slice c sit at the south mouth of its channel and
the rank-2 registers at the north mouth, each next to its pins. Both
ports have 4.1 ns outside against ``clk_fmt``. The ranks are reset by the
``clk_fmt`` reset synchronizer, so ``wbus_out`` is 0 during reset, a word
on ``wbus_in`` at the third ``clk_fmt`` edge after ``rst_n`` rises is
captured, and it appears on ``wbus_out`` after the fourth edge.

8 Formatter port and ring
=========================

The formatter port offers one word a cycle on ``clk_fmt``. A word
transfers on a rising edge at which ``fmt_valid`` and ``fmt_ready`` are
both 1, and the outputs hold while ``fmt_ready`` is 0. The workload run
gave 1,000 words in the first 1,000 cycles (run 18). The register ring
enters at ``ring_in`` and leaves at ``ring_out`` five ``clk_ring`` cycles
later, in 9-bit symbols. The frame format and the register map are given
in the Interface Specification, sections 6 to 8.

9 What the timing views leave out
=================================

9.1 Contents of the views
-------------------------

The Liberty views model the block at its ports. Each corner's view gives
the setup and hold of each input, the delay to each output and the
clock tree delay of each clock pin, from the functional constraints at
that corner's parasitics. The paths inside the block are not in the
views, and neither are the constraints that apply to them alone. The
block was signed off with these inside, at both levels and flat (run 18),
and they are listed below.

=======================================================  ====================  ==================
Constraint inside the block                              Bound                 Where
=======================================================  ====================  ==================
``clk_smp`` k to ``clk_fmt`` and back                    7.35 ns, no hold      top
``clk_smp`` k to ``clk_ring``                            7.35 ns, no hold      top
``clk_ring`` to ``clk_fmt`` and back                     7.35 ns, no hold      top
``quiesce``, stop controller to partition pin            4.35 ns, no hold      top
``quiesce``, partition pin to first synchronizer stage   3.0 ns, no hold       partition
``clk_ring`` to ``clk_smp`` and back in a partition      7.35 ns, no hold      partition
=======================================================  ====================  ==================

Each bound holds the bits of a Gray pointer or a synchronized word within
one cycle of each other. The partition's ``clk_ring`` to ``clk_smp``
bound stands only in the partition's constraints, so the top's flat
timing restates it. None of these depends on the chip in functional
mode, where the six clocks are asynchronous.

9.2 Hold across the partition pins
----------------------------------

The top was laid out and timed against the partitions' Liberty views,
which give each pin's hold as one figure. The own check
``check-hierarchy-hold`` times every partition pin at the fast corner in
both modes with the views and flat, and fails if flat hold is missed at a
pin or if flat falls more than 0.15 ns below the views. Port delays count
from the mean clock arrival at the registers, and that mean differs
between the two timings, since the views hide the partitions' registers;
the check takes that difference out of paths that start or end at a port
of the top (run 32). So compared, the views read hold at most 0.007 ns
better than flat timing on release 1.1's layouts and 0.014 ns on the
160 MHz grade's (run 32). The earlier figure of up to 0.138 ns at the
sample inputs (runs 13 to 22) was that difference of references, not of
the views. Flat hold at the pins is +0.162 ns (func) and +0.176 ns
(shift) on release 1.1's layouts. The views give no hold arc at
``quiesce``, which is timed flat.

9.3 Derates and views
---------------------

The chip must keep the constraints' 5% early and late derates on the
block instance. The views' clock-to-output arcs are written without
them, while their setup and hold arcs include them, and the timer does
not derate checks. For ``wbus_out[6]`` at the slow corner, on the top's
layout before run 15, the view gives a minimum delay of 2.052 ns with the
derate and 2.160 ns without it, and flat timing gives 2.052 ns.

9.4 What the chip must time flat
--------------------------------

The chip times the block with its Liberty views in functional mode,
where the views check (section 12) holds each port within 25 ps of flat
timing in setup and 15 ps in hold. The views are written from the
functional constraints alone and do not model the test clocks, so shift
and capture must be timed flat, with both hand-off netlists, their SPEF
and the hand-off shift and capture SDC. Capture needs it in particular
where the test clock reaches two clock ports more than 0.20 ns apart
(section 4.3). The flat timing of both levels must also be run again
after any change to the top's clock trees, because the capture hold of
the partitions' own paths between their ``clk_smp`` and ``clk_ring``
registers depends on the skew that the top leaves between each
partition's two clock pins, which the partition's capture constraints
budget at 0.12 ns (run 21). Shift paths do not cross between the pins
(section 4.2).

9.5 Cell libraries and faster sample clocks
-------------------------------------------

The layout flow, the views and the own flat check read the kit's
standard-cell Liberty (revision 0.1.4). The sign-off command reads the
platform's copy (revision 0.1.3), which gives each input pin one
capacitance where the kit's gives a range. With the kit's library setup
slack reads 0.03 to 0.24 ns lower at each level and flat (run 27), so the
chip should time the block with the kit's library, as the views were
made.

The hand-off views and constraints of the 136 MHz grade are those of the
7.35 ns sample clock; the 160 MHz grade has views and constraints of its
own (section 14). Run 27 timed the 136 MHz grade's layouts with the sample clocks at
6.25 ns, setup uncertainty 0.188 ns and every other constraint as
released, at the slow corner: no endpoint fails, and flat setup slack is
+0.207 ns with the kit's library. The partition's view carries a minimum
period of 6.167 ns on ``clk_smp``, taken from its internal setup slack at
7.35 ns. A chip that runs the 136 MHz grade's sample clocks faster than
7.35 ns must time the block flat at its own period
(``scripts/sample_clock_sdc.tcl`` writes such constraints from the
released ones), since run 27 timed only setup at the slow corner; at
6.25 ns it should take the 160 MHz grade, which is signed off there.

10 Antennas at the edge
=======================

Both levels are checked with a strict copy of the kit's antenna deck,
which counts a diffusion only where it joins the gate on the same or a
lower metal. A driver behind a partition pin then no longer protects a
top-level wire that reaches it only through a higher metal. Neither
level had a marker at the kit's limit of 200 in run 10 or in run 18. The
table gives the figures of both runs.

=============================================  ==============================  ==============================
Figure                                         Run 10                          Run 18
=============================================  ==============================  ==============================
Markers over the metal limit of 200            0 on both levels                0 on both levels
Nets listed from ratio 100, top                186                             180
Worst metal ratio, top                         199.8 (``net11251``)            198.6 (``net5987``)
Worst net from a top input port                195.4 (``scan_in[4]``, Metal5)  186.8 (``test_mode``, Metal3)
Listed nets between top and partition pins     19, worst 195.8                 3, worst 177.4
Worst metal ratio, partition                   160.2 (internal net)            190.0 (internal net)
Worst via ratio                                below 10 on both levels         below 10 on both levels
Diodes at partition pins                       428                             417, and 33 after the last repair
=============================================  ==============================  ==============================

A diode is placed beside each partition input and beside each top gate
that a partition output drives. In run 10, 35 nets from partition
outputs to top gates and one net into a partition held no diode, because
the last repair at global route had split them after the diodes were
placed. They stood at 195.8 at most, protected by their drivers. The
diode pass now runs again after the last repair and adds a diode only
where a partition pin or a driven gate has none beside it. In run 18 it
placed 33 more, and three nets between the top and a partition pin were
listed from ratio 100, the worst at 177.4 (into ``u_pair3/ring_in[6]``).
The router's own antenna check of the top found no violation (run 18).
The top's worst net stands 1.4 below the limit (run 18), so the strict
check must be run on each new GDS of the top.

The chip's wires add to the ratios of the gates behind the block's input
pins. Each of the 424 signal pins of the hand-off LEF carries its antenna
areas (run 18), gate area from the inputs and diffusion area from the
outputs and diodes on its net, one value per layer. The chip's router
must check its nets to the block's pins against these areas.

11 Hand-off views
=================

11.1 Contents
-------------

Each level, the partition ``rdc_pair`` and the top ``holbeach_rdc``, is
handed off as one folder of views, all taken from the output of its
capture ECO stage (``8_capture``), the last layout stage of release 1.1. ``make handoff`` writes
``build/handoff/rdc_pair/`` and ``build/handoff/holbeach_rdc/``.
Netlists, SPEF and GDS are build products and are never committed. Each
folder holds the files below, named after its level (``LEVEL``).

===========================  =================================================  ================
File                         Content                                            Stage
===========================  =================================================  ================
``LEVEL.gds``                layout, kit cells and the partitions merged        ``9_capture_gds``
``LEVEL.lef``                abstract: size, pins, obstructions, antenna areas  ``9_capture_views_lef``
``LEVEL_slow.lib``           timing view, 1.08 V, 125 C                         ``9_capture_views_slow``
``LEVEL_typ.lib``            timing view, 1.20 V, 25 C                          ``9_capture_views_typ``
``LEVEL_fast.lib``           timing view, 1.32 V, -40 C                         ``9_capture_views_fast``
``LEVEL.v``                  netlist without supply pins, fill left out         ``8_capture``
``LEVEL.pg.v``               netlist with supply pins, fill left out            ``8_capture``
``LEVEL_slow_rcmax.spef``    parasitics, slow corner, maximum RC                ``8_capture``
``LEVEL_fast_rcmin.spef``    parasitics, fast corner, minimum RC                ``8_capture``
``LEVEL.func.sdc``           constraints, functional mode                       ``8_capture``
``LEVEL.shift.sdc``          constraints, scan shift mode                       ``8_capture``
``LEVEL.capture.sdc``        constraints, scan capture mode                     ``8_capture``
``manifest.txt``             file, corner or mode, stage and size of each file  ``make handoff``
===========================  =================================================  ================

The stage names the log ``build/LEVEL/logs/STAGE.log`` that tells how the
file was made.

11.2 Manifest
-------------

``make handoff`` writes each folder afresh and then its manifest from the
copied files, so a manifest never lists a file that the folder lacks.
The manifest of the top on the layout of run 22 reads as follows.

::

    file                         corner or mode  stage                       bytes
    holbeach_rdc.gds             -               9_capture_gds            44105358
    holbeach_rdc.lef             -               9_capture_views_lef        190158
    holbeach_rdc_slow.lib        slow            9_capture_views_slow      1439407
    holbeach_rdc_typ.lib         typ             9_capture_views_typ       1483758
    holbeach_rdc_fast.lib        fast            9_capture_views_fast      1469689
    holbeach_rdc.v               -               8_capture                 2041805
    holbeach_rdc.pg.v            -               8_capture                 2493549
    holbeach_rdc_slow_rcmax.spef slow/rcmax      8_capture                23389792
    holbeach_rdc_fast_rcmin.spef fast/rcmin      8_capture                23405155
    holbeach_rdc.func.sdc        func            8_capture                  179869
    holbeach_rdc.shift.sdc       shift           8_capture                  171920
    holbeach_rdc.capture.sdc     capture         8_capture                  210267

11.3 Rebuilding a view
----------------------

Every view has a make target, and make remakes whatever it depends on.
The partition's views must exist before the top's layout starts, since
the top places, times and streams the partition by them.

=================================  =============================  =====================================
View                               Partition                      Top
=================================  =============================  =====================================
Release 1.0's ECO stage            ``make eco-pair``              ``make eco-top``
Release 1.0's GDS, views, SPEF     ``make gds-pair views-pair``   ``make gds-top views-top``
Capture ECO, GDS, views, SPEF      ``make capture-pair``          ``make capture-top``
Hand-off folder                    ``make handoff-pair``          ``make handoff-top``
=================================  =============================  =====================================

``make signoff`` rebuilds release 1.0 and runs the capture ECO of each
level before its sign-off, then ``make handoff`` and the views check.

11.4 Parasitic corners
----------------------

The flow extracts with the platform's rules (``rcx_patterns.rules``),
which hold one nominal model. The slow corner takes the extracted
capacitance times 1.12 and the fast corner times 0.88, with resistance
as extracted, which is how the sign-off command derives its corners from
the same rules. The kit also ships minimum, nominal and maximum rules for
another flow (``libs.tech/librelane/openrcx``). On the partition's
layout before run 15 they gave 180.3, 205.8 and 229.7 pF of net
capacitance in all, against 86.4 pF from the platform's rules. The layout and the sign-off both use the platform's
rules, so the hand-off does too.

11.5 Timing views
-----------------

Each corner's view is written in a session of its own that holds only
that corner's libraries, the partition's view of the same corner among
them at the top, because a session with several corners gives the fast
view slow output delays. The constraints are the functional SDC without
``set_driving_cell``, or its slow driver would be counted into every arc,
and the parasitics are the corner's own SPEF.

11.6 LEF abstracts
------------------

Every layer that a level uses is closed over its whole area, and the pins
keep their own shapes. The partition therefore leaves Metal5 to the top,
and the top closes every layer up to TopMetal2.

The antenna areas of each pin are summed from the cell pins on its net,
gate area from inputs and diffusion area from outputs and diodes. The
abstract writer of the layout tool already gives them, one value per
layer, each counting the cells joined up to that layer, so the largest
value is the pin's. The flow checks those against its own sums within
0.001 um2 and adds any that are missing.

11.7 Netlists and constraints
-----------------------------

Both netlists leave the fill cells out. The SDC of each mode is written
from the ECO stage's timing session, so the port delays name the
reference register that the project's constraints chose, and no file of
the sign-off command is sourced. The writer binds each driving cell to
the slow library, and that binding is taken out, so that a session at
any corner drives the ports with its own ``sg13g2_buf_4``. The functional
SDC of the top has the six clocks ``clk_smp0`` to ``clk_smp3``,
``clk_fmt`` and ``clk_ring``, the shift SDC has ``clk_test`` on those
six ports, and the capture SDC has one test clock on each of them
(``test_clk_smp0`` to ``test_clk_ring``), with 0.25 ns of hold and
1.40 ns of setup uncertainty between any two of them (section 4.3).

12 Views check
==============

12.1 Comparison
---------------

``make check-views`` reads the top's LEF as a library cell beside the ECO
stage's DEF, and requires the same size as the die and, for every pin,
the same direction, use and shapes. It checks the clocks of both SDC
files (section 11.7). It then times the top at the slow and fast corners
twice, flat with both hand-off netlists and their SPEF, and as its
Liberty view in a wrapper with the same ports. Both sides take the
hand-off SDC's clocks, case analysis, loads and derates, with every port
delay set to 0 against the port's own clock and no exception or
uncertainty. A port's slack is then the room it leaves in one period,
which the view must reproduce. The 411 ports with a port delay are
compared. The six clock ports, ``rst_n``, ``afe_clk_stop``, ``scan_en``
and ``test_mode`` carry none and are not.

12.2 Tolerance
--------------

Each port's setup slack from the view must lie within 25 ps of flat
timing, and its hold slack within 15 ps, in either direction. The two
sides differ only in the timer, in the views' table interpolation and in
the partition's view inside the top's, because the views are written by
the layout tool and the flat design is timed by another. The top's
functional sign-off margins are +1.044 ns for setup and +0.111 ns for
hold (run 18), against +0.750 ns and +0.105 ns in run 07. The faults
that the check exists for are far larger. With the slow view given as
the fast one, ``afe_sample0[0]`` moved by 65 ps in setup and 0.40 ns in
hold, and other ports by up to 4.0 ns.

The ports are judged with ideal inputs, as the views were written.
Behind the SDC's driving cells the differences reached 29.1 ps in setup
and 24.7 ps in hold at the slow corner (run 22; 24.8 ps in run 18), in
both directions,
because the view lumps each port's wire into its pin capacitance and
takes a sharp edge at its clock pins. Those figures are reported but
not judged.

12.3 Results
------------

The table gives the check's figures on the top's hand-off of release 1.1
(run 22), with the worst port slack of each side and the largest
difference of any port. A difference above 0 means that the view is
optimistic. Release 1.0's figures (run 18) differed from these by 0.5 ps
at most.

======  ==========  ==========  ==============================  ==========  ==========  ================================
Corner  Setup flat  Setup view  Largest setup difference        Hold flat   Hold view   Largest hold difference
======  ==========  ==========  ==============================  ==========  ==========  ================================
slow    2.2519 ns   2.2320 ns   -19.9 ps (``scan_out[0]``)      -1.0151 ns  -1.0125 ns  +10.3 ps (``scan_out[0]``)
fast    5.4062 ns   5.4005 ns   -6.1 ps (``scan_out[1]``)       -0.4567 ns  -0.4563 ns  -3.2 ps (``afe_sample1[5]``)
======  ==========  ==========  ==============================  ==========  ==========  ================================

The LEF and the DEF agreed on a size of 2,570.400 x 1,606.500 um and on
all 426 pins. The report is ``build/checks/views/views_check.rpt``.

12.4 Bad inputs
---------------

The check was seen to fail on the two bad inputs below, which stand in
``tests/cases/``.

=====================================  ==========================  ==================================================
Case                                   Target                      Result
=====================================  ==========================  ==================================================
``views_lef_pin_missing.sed``          ``check-views-bad-lef``     FAIL, pin ``fmt_ready`` is in the DEF, not the LEF
``views_fast_is_slow.env``             ``check-views-bad-lib``     FAIL, 730 port checks beyond tolerance at fast
=====================================  ==========================  ==================================================

13 ECO stage
============

13.1 Operation
--------------

The ECO stage reads ``6_final.odb`` with both corners loaded, the slow
corner with maximum RC and the fast corner with minimum RC from the
extraction of ``6_final``, and both modes. It takes the worst setup slack
of the slow scenes and the worst hold slack of the fast scenes. Where
neither is below its margin (``ECO_SETUP_MARGIN`` and
``ECO_HOLD_MARGIN``, 0 by default) it writes the database unchanged,
compares its DEF byte for byte with ``final/LEVEL.def`` and fails if they
differ. Otherwise it repairs in the steps below.

- Fill is removed and global routing opens an incremental session.
- Setup is repaired, then hold, by sizing and buffering only, with no pin
  swap or cloning.
- Every cell that kept its master is put back where it stood and locked
  while detailed placement legalizes the new and resized cells.
- The wires of every net whose pins changed, or that touches a new or
  resized cell, are removed, and the incremental global route closes.
- Detailed routing and antenna repair alternate, three rounds at most.
- Fill goes back in, and the router's rule check and the antenna check
  must find nothing.
- The stage is saved and timed again on a new extraction, and fails if
  either corner still misses.

Its files are ``7_eco.odb``, ``.def`` and ``.v`` beside the other stages,
and ``eco/LEVEL.def``, ``eco/LEVEL.v``, ``eco/LEVEL.pg.v`` and the SDC of
both modes. GDS, parasitics and views are made from them. The sign-off
configurations name the ECO stage's DEF and GDS, and the top takes the
partition's GDS from there too. The flat timing, reset-domain and scan
checks read the same stage's netlists and DEF. Where the stage had
nothing to repair, these are the final files unchanged.

13.2 Final layouts
------------------

On the final layouts of run 18 the stage found nothing to repair at
either level. Its log lines were these, for the partition and then the
top.

::

    eco: before  setup at the slow corner   1.183 ns (func_slow), hold at the fast corner   0.039 ns (func_fast)
    eco: margins, setup 0.000 ns, hold 0.000 ns
    eco: no setup violation at the slow corner and no hold violation at the fast corner
    eco: nothing repaired, no cell or wire changed: build/rdc_pair/eco/rdc_pair.def is final/rdc_pair.def unchanged

    eco: before  setup at the slow corner   0.892 ns (func_slow), hold at the fast corner   0.095 ns (func_fast)
    eco: margins, setup 0.000 ns, hold 0.000 ns
    eco: no setup violation at the slow corner and no hold violation at the fast corner
    eco: nothing repaired, no cell or wire changed: build/holbeach_rdc/eco/holbeach_rdc.def is final/holbeach_rdc.def unchanged

The stage's own timing reads lower than the sign-off's. On the same
partition the sign-off command gave setup +1.436 ns and hold +0.090 ns
(run 18), so the stage may repair where the sign-off would not object.

13.3 Repair trial
-----------------

The repair was tried once on a copy of each level's layout before
run 15, with margins above the worst slack so that it had endpoints to
mend. The table gives the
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

13.4 A requested change
-----------------------

A change requested after release is carried as an ECO beside the
released design, never in it. The change is a patch under ``eco/``, one
file with a number and a name, which is applied to a copy of the
repository at the released commit. The copy builds in a folder of its
own, so that the released build stays as it was.

Each ECO has its own sign-off configuration for every level it touches.
It includes the level's locked limits file, so that the limits are the
same as at release, and names the ECO's build in ``[files]``. Its
``[frozen]`` table names the released DEF as ``start`` and keeps the
ports, pins and outline. A metal-only change also keeps ``base_layers``,
and a timing fix keeps ``placement``, with every changed or added cell
listed under ``except`` and the reason given.

The ECO's own make targets build the copy from the released database.
They apply the patch, run the ECO stage on the result with the patch's
edits in place of the timing repair, and then run the GDS, views,
hand-off and sign-off targets of section 11.3 against the ECO's
configuration. A functional change needs the new RTL synthesized and the
changed registers' fan-in cones copied into the database, since no tool
computes the patch, and the sign-off's equivalence check then takes the
new netlist as ``files.synth``. A change to the top's clock trees must be
followed by flat timing of both levels in both modes (section 9.4).

The capture ECO of release 1.1 (section 13.5) changed no RTL and no test,
so it carries no patch: it is a stage of its own after each level's ECO
stage, in the same build, on the released databases, which ``make``
still rebuilds unchanged.

13.5 Capture ECO stage
----------------------

``flow/capture.mk`` runs the stage ``8_capture`` on each level's
``7_eco.odb`` (``flow/common/capture_eco.tcl``): the partition first, then
the top with the partition's new views. It loads func, shift and capture
at the slow and fast corners with the flow's extraction of ``7_eco``, holds
every start cell as it is, allows only the kit's three delay cells, and
repairs hold to a margin of 0.04 ns (``CAPTURE_HOLD_MARGIN``). It fails if
a start cell was resized or removed, if any other cell was added, or if
nothing was below the margin. The rest follows the ECO stage: start cells
locked while the new ones are legalized, only nets whose pins changed
routed again, antenna rounds, fill, the rule and antenna checks, and a
new extraction on which every mode must meet hold. Its files are
``8_capture.odb`` and ``capture/LEVEL.def``, ``.v``, ``.pg.v`` and the SDC
of the three modes, with GDS, views and SPEF beside them
(``capture/``, ``views_capture/``, ``parasitics/8_capture_*.spef``).
``build/LEVEL/reports/8_capture_cells.txt`` lists every added cell with
its place and load, and ``8_capture_misses_before.txt`` the endpoints it
started from. On release 1.0's layouts it added 254 cells in the
partition and 61 at the top (run 21).

14 The 160 MHz grade
====================

14.1 What differs
-----------------

The 160 MHz grade (``s160``, release 1.3) runs the four sample clocks at
6.25 ns. Its outline, pins, pin order, supplies, partition placements and
SRAM column are those of the 136 MHz grade, so sections 1 to 3, 5, 7, 8
and 10 hold for it unchanged. Both levels are laid out again, so its
netlists, parasitics and views are its own. From release 1.4 its base
layers carry spare cells and its partition carries STATUS[3] as a
metal-only change (section 14.6): ``make handoff GRADE=s160`` writes
``build/s160/handoff/rdc_pair/`` and ``build/s160/handoff/holbeach_rdc/``
with the files and manifest of section 11, the partition's taken from
the change's stage, ``9_status``, and the top's from its last repair
stage, ``7_eco``, with the changed partition merged into its GDS and its
views written over the changed partition's. The grade has no capture ECO
stage. Its sign-off configurations are ``signoff/rdc_pair_s160.toml`` and
``signoff/holbeach_rdc_s160.toml`` for the base and
``signoff/rdc_pair_s160_status.toml`` and
``signoff/holbeach_rdc_s160_status.toml`` for the change; all four gave
SIGNOFF PASS with the release bars (runs 36 and 38).

The constraints of both grades are the same files. The functional SDC of
each level sets the sample period and its setup uncertainty at its head
from the variable ``GRADE`` (``s160`` for this grade, of the timer's
session or of its environment). The hand-off SDC of the grade are written
by the timer with the grade's values in place, so the chip reads them as
they are.

14.2 Clocks
-----------

==============  ========  ===========  ==========  ==========  ==========  ==========  ========  ==========
Port            Period    Setup        Load slow   Insertion   Insertion   Skew        Limit     Limit
                          uncert.      (fF)        slow        fast        slow        skew      insertion
==============  ========  ===========  ==========  ==========  ==========  ==========  ========  ==========
``clk_smp0``    6.25 ns   0.188 ns     72.5        2.254 ns    0.940 ns    0.344 ns    0.7 ns    4.6 ns
``clk_smp1``    6.25 ns   0.188 ns     102.9       2.218 ns    0.925 ns    0.261 ns    0.7 ns    4.6 ns
``clk_smp2``    6.25 ns   0.188 ns     18.7        2.454 ns    1.054 ns    0.311 ns    0.7 ns    4.6 ns
``clk_smp3``    6.25 ns   0.188 ns     18.5        2.574 ns    1.082 ns    0.441 ns    0.7 ns    4.6 ns
``clk_fmt``     7.518 ns  0.226 ns     22.9        1.406 ns    0.660 ns    0.342 ns    0.7 ns    2.7 ns
``clk_ring``    40 ns     1.2 ns       19.0        2.497 ns    1.021 ns    0.340 ns    0.7 ns    4.6 ns
==============  ========  ===========  ==========  ==========  ==========  ==========  ========  ==========

The load is the clock pin's capacitance in the grade's slow view;
insertion and skew come from the flat clock report of both levels of the
base with the sign-off parasitics (run 36). The change keeps every clock
tree. Hold uncertainty is 0.05 ns on every
clock. Shift and capture are as in sections 4.2 and 4.3, with the same
0.20 ns allowance between the clock ports.

14.3 Port budgets
-----------------

The port budgets of section 6.1 hold for the grade, counted against its
clocks: the AFE's 3.3 ns, the formatter port's 3.0 and 3.4 ns, the
write-data bus's 4.1 ns, the ring's 16 ns and the scan ports' 2.0 ns. The
bounds inside the block that follow the sample period are one sample
period: ``rst_n`` 6.25 ns; the Gray pointers and the other crossings
between ``clk_smp`` k and ``clk_fmt`` or ``clk_ring``, 6.25 ns; ``quiesce``
3.25 ns in the top and 3.0 ns in the partition. Inside the block an AFE
sample still has 1.5 ns of top wire and 1.262 ns in the partition
(specification section 14.2). ``afe_clk_stop`` keeps its bound of one
``clk_fmt`` period, and the crossings between ``clk_ring`` and
``clk_fmt`` keep 7.35 ns.

14.4 Power
----------

The sign-off command's power check, with the activity of the workload
run of the testbench at the grade's clocks, gives the figures below for
the base, beside the 136 MHz grade's, on release 1.6's layouts (run 44).

=================================  ==============  ==============
Figure                             136 MHz grade   160 MHz grade
=================================  ==============  ==============
One partition, workload            35.4 mW         40.2 mW
Top, workload, partitions in       166.7 mW        187.2 mW
Static IR drop, partition          0.116%          0.106%
Static IR drop, top                0.53%           0.54%
=================================  ==============  ==============

14.5 Timing and views
---------------------

The partition of the grade was closed with setup slack of at least zero
in the flow with the kit's cell library, from which its views are
written, and its slow view carries a ``clk_smp`` minimum period of
6.162 ns (run 36). The sign-off command, which reads the platform's cell
library, gave setup +0.233 ns at the partition and +0.086 ns at the top
(run 36). Hold is at least +0.099 ns in the partition and +0.119 ns at
the top in ``func`` and ``capture``; in ``shift`` the top's sample inputs
to ``u_pair2`` hold by +0.014 ns at the fast corner. Timed flat with the
kit's library, setup is +0.162 ns and hold +0.074 ns (fast corner); with
the sign-off command's library +0.414 ns and +0.108 ns (run 36). The chip
should time the grade with the kit's library, as its views were made.
Section 9 holds for the grade: the views model functional mode, shift and
capture are timed flat, and ``quiesce`` has no hold arc in the views.

14.6 Spare cells and STATUS[3]
------------------------------

From release 1.4 the grade's base layers hold 16 spare groups in each
partition placement and 8 at the top (specification section 15): NAND2,
NOR2, inverters, AND2, OR2, MUX2, XOR2, A21OI, O21AI and a reset scan
flop in each, with every input on the group's tie cells. The spare flops
sit on their domains' clock trees, resets and scan chains, so the chains
of section 4 are 72 flops longer (15,419 scan flops in all in release 1.6, run 44) and the
reset-domain report has no exception. They are named ``spare_GG_KIND``
inside each level. The chip needs nothing for them.

STATUS[3] of each track, commit pending (Interface Specification, section
9.1), is a metal-only change of the partition: 14 spare cells of two
groups connected and 35 nets rerouted on Metal2 to Metal4 (release 1.7,
run 45), with every
cell, its place, the filler cells and the clock tree of the base kept.
The partition's ports, pins and outline are unchanged, so the top's
layout is the base's and only the partition's GDS, netlist, parasitics
and views differ. The block carries no metal fill; fill is left to the
chip. The 136 MHz grade reads STATUS[3] as 0.

15 The low-power grade
======================

15.1 What differs
-----------------

The low-power grade (``lp``, release 1.5) is the block for new designs at
the 136 MHz clocks. Its clocks, outline, pins, pin order, supplies,
partition placements, SRAM column, modes and budgets are the 136 MHz
grade's, so sections 1 to 10 hold for it as written for that grade, and
its base layers carry the spare groups of section 14.6. STATUS[3] reads 0.
Its RTL differs inside the block only (specification section 17): the
asperity detector and the SRAM read capture registers sit behind clock
gates, so the chains of section 4 hold 15,355 scan flops, and the clock
gates open in shift mode. ``make handoff GRADE=lp`` writes
``build/lp/handoff/rdc_pair/`` and ``build/lp/handoff/holbeach_rdc/``
from each level's last repair stage, ``7_eco``, with the files and
manifest of section 11. The grade has no capture ECO stage: its last
repair stage times all three modes at both corners. Its sign-off
configurations are ``signoff/rdc_pair_lp.toml`` and
``signoff/holbeach_rdc_lp.toml``; both gave SIGNOFF PASS with the release
bars (run 43). The functional SDC take ``GRADE=lp`` and give the 136 MHz
clocks.

15.2 Power
----------

The sign-off command's power check, with the activity of the workload
run of the testbench, gives the figures below, beside the 136 MHz
grade's, on release 1.6's layouts (run 44), except the top's own logic,
which was last taken apart on release 1.5's (runs 38 and 43). At the top
each partition counts with its own run.

=================================  ==============  ==============  ==========
Figure                             136 MHz grade   Low-power       Goal
=================================  ==============  ==============  ==========
One partition, workload            35.4 mW         26.7 mW         30.9 mW
Top, workload, partitions in       166.7 mW        130.0 mW        146.7 mW
Top's own logic, release 1.5       23.97 mW        22.65 mW        22.8 mW
SRAMs                              0.36 mW         0.36 mW
Static IR drop, partition          0.116%          0.068%
Static IR drop, top                0.53%           0.50%
=================================  ==============  ==============  ==========

15.3 Clocks and timing
----------------------

The clocks are those of the 136 MHz grade (section 3). Insertion and
skew from the flat clock report of both levels with the sign-off
parasitics (run 43) are listed below.

==============  ===========  ===========  ==========  ========  ==========
Port            Insertion    Insertion    Skew        Limit     Limit
                slow         fast         slow        skew      insertion
==============  ===========  ===========  ==========  ========  ==========
``clk_smp0``    2.507 ns     1.045 ns     0.192 ns    0.7 ns    4.6 ns
``clk_smp1``    2.569 ns     1.103 ns     0.164 ns    0.7 ns    4.6 ns
``clk_smp2``    2.939 ns     1.213 ns     0.577 ns    0.7 ns    4.6 ns
``clk_smp3``    2.968 ns     1.302 ns     0.415 ns    0.7 ns    4.6 ns
``clk_fmt``     2.076 ns     0.843 ns     0.394 ns    0.7 ns    2.7 ns
``clk_ring``    2.858 ns     1.176 ns     0.262 ns    0.7 ns    4.6 ns
==============  ===========  ===========  ==========  ========  ==========

The partition's trees are deeper than the 136 MHz grade's, by the
asperity detector's entry gates, so the sample clocks arrive about
0.4 ns later. Each SRAM's ``B_CLK`` is delayed to arrive with its gated
capture registers (specification section 17.3). Timed flat with the kit's
library, setup is +0.365 ns and hold +0.051 ns in every mode at the fast
corner, and recovery and removal +1.275 and +0.222 ns (run 43). The views
model functional mode as in section 9.
