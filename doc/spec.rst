==========================================
Holbeach-RDC Read Channel Specification
==========================================

----------
1  Design
----------

Holbeach-RDC is the eight-track PR4 read channel of a linear tape drive
controller, built in IHP SG13G2. Four identical partitions (``rdc_pair``,
instances ``u_pair0`` to ``u_pair3``) each detect two tracks on their own
sample clock. Partition k carries tracks 2k and 2k+1. The top
(``holbeach_rdc``) holds eight elastic buffers, the formatter read port, the
register-ring controller, the reset and clock-stop controller and a registered
pass-through of the formatter's write-data bus. Samples enter on the west
edge, flow east through the partition row into a column of eight two-port
SRAMs and leave on the east edge as 32-bit words.

Each track equalizes 6-bit ADC samples to the PR4 (1 - D^2) target, recovers
timing with a 32-phase interpolator driven by a Mueller-Muller detector and a
second-order loop, corrects the gain, decides the bits with two interleaved
two-state Viterbi detectors and flags bits hit by a thermal asperity as
erasures. Sixteen decided bits and their sixteen flags form one word. The
timing loop follows "Robustness of Per-Survivor Iterative Timing Recovery
against Thermal Asperity in Perpendicular Recording Channels", section 2. The
asperity detector follows "A Thermal Asperity Detection and Correction
Algorithm for Perpendicular Magnetic Recording Channels", section 5.

The main figures of the block are listed below.

==============================  =========================================
Item                            Value
==============================  =========================================
Tracks                          8, two per partition
Sample clocks                   4, 136 MHz (7.35 ns), one per partition
Formatter clock                 133 MHz (7.518 ns)
Ring clock                      25 MHz (40 ns)
Sample format                   6-bit two's complement, one per cycle
Word format                     [15:0] bits, bit 0 earliest, [31:16] flags
Buffer per track                256 x 32 two-port SRAM
Formatter port rate             one word per ``clk_fmt`` cycle
Cells                           77,260 (4 x 17,427 + 7,552)
Outline                         2,570.40 um x 1,606.50 um
==============================  =========================================

Ports, ring protocol and registers are given in the Holbeach-RDC Interface
Specification.

------------------
2  Track datapath
------------------

2.1  Pipeline and timing loop
-----------------------------

Each track is one ``rdc_track``. The FIR and the interpolator take one sample
per cycle, so throughput does not depend on ``FIR_TAPS``. The sample clock runs
free of the tape's bit rate and is at least as fast as it, because the AFE
oversamples by up to 1%. The interpolator therefore produces one output per
cycle except at a forward phase wrap, where one output is marked invalid, and
the stages after it advance on a valid bit. The units are listed below.

================  ===========  ======================================================
Unit              Cycles       Function
================  ===========  ======================================================
``rdc_fir``       3            ``FIR_TAPS``-tap equalizer, coefficients from the ring
``rdc_interp``    3            4-tap, 32-phase interpolator     
``rdc_gain``      2            decision-directed gain
``rdc_timing``    2 + 1 + 1    slicer and Mueller-Muller detector, loop filter, phase
``rdc_viterbi``   fixed        two interleaved two-state detectors, 16-bit paths
``rdc_asperity``  fixed        residual average over 32 outputs, erasure flags
``rdc_packer``    fixed        16 bits and 16 flags into one word
================  ===========  ======================================================

The timing loop, from the registered sample to the phase that selects the
interpolator coefficients, is budgeted at 12 cycles of 7.35 ns. Stages outside
the loop are pipelined as needed, with a fixed latency. The loop budget is
given below, for a sample registered in cycle n.

=========================================  =======  ========================
Stage                                      Cycles   Result present in cycle
=========================================  =======  ========================
FIR                                        3        n+3
Interpolator                               3        n+6
Gain                                       2        n+8
Slicer and Mueller-Muller detector         2        n+10
Loop filter (delta register)               1        n+11
Phase accumulator to phase select          1        n+12
Total                                      12
=========================================  =======  ========================

Seen from the phase register, the phase of cycle m shapes the interpolator
output of cycle m+3, the gain output of m+5, the detector output of m+7 and the
delta register of m+8, which updates the phase used in cycle m+9.

2.2  Arithmetic conventions and FIR
-----------------------------------

All arithmetic is two's complement. The functions below are used throughout.
``sat(v, n)`` clamps v to the n-bit signed range, ``a >>> s`` is an arithmetic
shift right (floor), and ``rnd(v, s) = (v + 2^(s-1)) >>> s``. The registers
update on each cycle of the gated track clock, and cycle n is the n-th cycle
of that clock. The sample x(n) is this track's 6-bit field of ``afe_sample``,
registered inside the track.

The FIR output is computed from the samples registered up to cycle n and
appears at the FIR output register in cycle n+3::

    f(n+3) = sat( rnd( sum[i=0..T-1] c(i) * x(n-i), 6 ), 8 )      T = FIR_TAPS

The coefficients c(i) are 8-bit signed with 64 standing for 1.0, and are the
settings active for sample n. The delay line starts at 0. ``FIR_TAPS`` is 6
(section 11).

2.3  Interpolator
-----------------

The interpolator keeps the last five FIR outputs, w0 = f(m) down to
w4 = f(m-4). The phase register tau is 17 bits unsigned in units of 2^-16
sample and covers [0, 2.0). Its integer bit is I = tau[16] and the phase index
is p = tau[15:11] (0 to 31). The taps are chosen as follows::

    I = 1:  (a, b, c, d) = (w3, w2, w1, w0)
    I = 0:  (a, b, c, d) = (w4, w3, w2, w1)

The point lies between b and c at the fraction p/32 of a sample, and the
output is::

    z = sat( rnd( h0 a + h1 b + h2 c + h3 d, 6 ), 8 )

The coefficients are the least-squares taps for the PR4 read signal that
the FIR delivers. The signal is modelled as random, equiprobable bits v(k)
through 1 - D^2, band-limited at half the bit rate, with time t in samples::

    s(t)   = sum[k] ( v(k) - v(k-2) ) sinc(t - k)
    R(tau) = 1/2 sinc(tau) - 1/4 sinc(tau - 2) - 1/4 sinc(tau + 2)

R is the autocorrelation of s. The offset of up to 1% between the sample
and bit rates is neglected. For the point u = p/32 and the tap positions
t = (-1, 0, 1, 2) of a to d, the taps minimize the mean square error of
the estimate of s(u), which gives four normal equations::

    sum[j=0..3] R(t(i) - t(j)) g(j) = R(u - t(i))      i = 0..3
    h(i) = round( 64 g(i) )

The rounding is to the nearest integer, and no value of 64 g lies within
10^-6 of a half. At p = 0 the taps are (0, 64, 0, 0), so the sample passes
unchanged. The table is listed below, with the rms error of the estimate on
the noiseless signal in unit levels. It is written into
``rtl/pair/rdc_interp_taps.sv`` by ``scripts/interp_taps.tcl``, and the
reference model solves the same equations in its own arithmetic.

=====  =====  =====  =====  =====  =========
p      h0     h1     h2     h3     rms error
=====  =====  =====  =====  =====  =========
0          0     64      0      0      0.000
1         -2     63      2     -1      0.012
2         -3     63      4     -2      0.021
3         -5     62      6     -3      0.031
4         -6     61      8     -4      0.041
5         -7     59     10     -5      0.050
6         -9     58     12     -6      0.059
7         -9     56     15     -7      0.067
8        -10     55     17     -8      0.074
9        -11     53     20     -9      0.081
10       -12     51     22     -9      0.087
11       -12     49     25    -10      0.092
12       -12     47     27    -11      0.096
13       -13     44     30    -11      0.099
14       -13     42     32    -12      0.101
15       -13     40     35    -12      0.103
16       -12     37     37    -12      0.104
17       -12     35     40    -13      0.103
18       -12     32     42    -13      0.101
19       -11     30     44    -13      0.099
20       -11     27     47    -12      0.096
21       -10     25     49    -12      0.092
22        -9     22     51    -12      0.087
23        -9     20     53    -11      0.081
24        -8     17     55    -10      0.074
25        -7     15     56     -9      0.067
26        -6     12     58     -9      0.059
27        -5     10     59     -7      0.050
28        -4      8     61     -6      0.041
29        -3      6     62     -5      0.031
30        -2      4     63     -3      0.021
31        -1      2     63     -2      0.012
=====  =====  =====  =====  =====  =========

The outer taps h0 and h3 lie in [-13, 0] and are held in 5 bits, and the
inner taps h1 and h2 lie in [0, 64] and are held in 8 bits. With 8-bit
samples the products take 13 and 16 bits. The sum of the tap magnitudes is
at most 98 (p = 16), so the sum of products lies within +-12,544 and fits
the 18-bit adder.

On the noiseless signal the error at p = 8 and 16 is 0.074 and 0.104 rms
of the unit level, and at most 0.267 and 0.371 over 20,000 random bits
(``scripts/interp_taps.tcl errors``). At the gain output, where the unit
level is 32, the peak at p = 16 is 12 against the slicer threshold of 16.

The output z and its valid bit zv of cycle m appear at the interpolator output
in cycle m+3. zv is the phase accumulator's valid flag of cycle m
(section 2.6).

The first gated edge registers sample 0 while every later register of the
track still holds its reset value. One extra flop marks the output computed in
the cycle that ends with this edge as invalid, so the first valid interpolator
output is that of cycle 0.

2.4  Gain loop
--------------

The gain accumulator G is 18 bits unsigned, with 65536 standing for 1.0, and
resets to 65536. For the interpolator output z of cycle m and the accumulator
of the same cycle, the gain output y and its valid bit yv appear in cycle
m+2::

    y = sat( rnd( z * (G >> 8), 8 ), 8 )

In a cycle where a valid y is at the gain output, G is updated with the
slicer decision d = slice(y)::

    e_g    = (32 d - y) d
    G_next = clamp( G + (e_g << gain_step), 0, 2^18 - 1 )

    slice(y) = +1 if y > 16,  -1 if y < -16,  else 0

The G used in cycle m+3 therefore includes the update from the y presented in
cycle m+2.

2.5  Slicer and timing detector
-------------------------------

For consecutive valid gain outputs y(k), where k counts valid outputs, the
Mueller-Muller detector forms a 10-bit signed error::

    d(k) = slice(y(k))
    e(k) = y(k) d(k-1) - y(k-1) d(k)          y(-1) = d(-1) = 0 after reset

e(k) and its valid bit appear two cycles after y(k) is at the gain output.

2.6  Loop filter and phase accumulator
--------------------------------------

The frequency register F is 24 bits signed in units of 2^-24 sample and resets
to 0. In a cycle where a valid e is at the detector output, F and the delta
register are updated. Otherwise F holds and the delta register is marked
invalid (Dv = 0)::

    F_next = sat( F + (e << ki), 24 )
    D      = (F_next >>> 8) + (e << kp)        units of 2^-16 sample, Dv = 1

The phase register and its valid flag are updated in each cycle with the
delta register of that cycle::

    acc = tau + (Dv ? D : 0)
    valid = 0          : tau_next = clamp(acc, 0, 131071),  valid_next = 1
    acc >= 131072      : tau_next = (acc - 65536) mod 2^17, valid_next = 0
    acc < 0            : tau_next = 0,                      valid_next = 1
    otherwise          : tau_next = acc,                    valid_next = 1

tau resets to 65536 (1.0) and valid resets to 1. The valid flag of cycle m is
the validity of the interpolator output computed in cycle m. A phase that
reaches 2.0 wraps forward by one sample, and the output computed in the next
cycle is skipped because it would repeat the previous point. Backward moves
never wrap. They stop at 0, which lies one sample behind the starting phase.
A backward wrap would need two outputs in one cycle, which the pipeline cannot
produce, so a bit would be lost and the even and odd detectors would swap.

The defaults are kp = 7, ki = 5 and gain_step = 5. LOOP_KP must not exceed 8.
Above 8 a single step can move the phase by a whole sample (section 10.6),
which the wrap rule does not cover. The modulo in the wrap rule acts only for
acc above 196,607, which cannot occur with LOOP_KP at most 8. GAIN_STEP must
not exceed 10. Larger steps leave decision errors after acquisition, and a
step can take G below 256, where y, d and e_g are 0 and G never moves again.

2.7  Viterbi detectors
----------------------

The k-th valid gain output goes to detector k mod 2. The parity toggles per
valid output and is 0 after reset. Each detector is a dicode (1 - D) trellis
with two states, + for bit 1 and - for bit 0. The metrics Mp and Mm are 11 bits
unsigned and the path registers Pp and Pm are 16 bits, all reset to 0. With
r = y(k) and signed intermediates::

    cand_pp = Mp          cand_mp = Mm + 32 - 2 r      (rising, - to +)
    cand_mm = Mm          cand_pm = Mp + 32 + 2 r      (falling, + to -)

    new Mp = min(cand_pp, cand_mp)      tie: cand_pp, predecessor +
    new Mm = min(cand_mm, cand_pm)      tie: cand_mm, predecessor -
    subtract min(new Mp, new Mm) from both, then clamp each to 2047
    Pp_new = { P_pred(+)[14:0], 1 }
    Pm_new = { P_pred(-)[14:0], 0 }
    bit    = (new Mp <= new Mm) ? Pp_new[15] : Pm_new[15]

Each valid y(k) yields one decided bit, taken from the detector it updated.
Bits leave in the order of the valid outputs, and once the loop is locked the
bit decided at output k is the written bit of output k - 30. The latency in
cycles is fixed by the implementation and the bits carry a valid strobe.

The implementation keeps only the metric difference Mp - Mm per detector. It
stays within plus or minus 288, so the clamp at 2047 never acts and the
decisions equal those of the two-metric definition above.

2.8  Asperity detector
----------------------

The bit emitted at valid output k is the decision bhat(j) for output
j = k - 30. The first 30 emitted bits (j = -30 to -1) come from the reset
path registers. The residual compares the gain output with the target rebuilt
from decisions j and j-2::

    s(j)      = 2 bhat(j) - 1                   history of s resets to -1
    target(j) = 16 (s(j) - s(j-2))              in {-32, 0, 32}
    q(j)      = y(j) - target(j)                y(j) from a 30-output delay line, reset 0
    S(j)      = sum[i=j-16..j+15] q(i)
    avg(j)    = S(j) >>> 5
    flag(j)   = |avg(j)| > TA_THRESH            TA_THRESH unsigned

Terms before the first residual count as 0. The window is centred on j, so
bhat(j) and flag(j) leave together, with a valid strobe, once q(j+15) is known.
The residual is taken after timing recovery and gain because a residual taken
at the equalizer output would be dominated by phase error.

2.9  Packer
-----------

The packer collects the pairs (bhat(j), flag(j)) in order from j = -30. Bit i
of a word (i = 0 first) is placed in [i] and its flag in [16+i]. The word
leaves with a one-cycle valid once 16 pairs are in. The word index counts words
since the track started, from 0. ``at_boundary`` is 1 while no partial word is
held.

2.10  Settings, first load and the configuration mark
------------------------------------------------------

The settings of a track are its FIR coefficients, kp, ki, gain_step and the
asperity threshold. The ring writes them into held registers in
``clk_ring``. A handshake copies the held values into shadow registers in
``clk_smp``, and from there they become active in the stages.

The whole track, sample register included, runs on the output of its
``rdc_clock_gate``. The enable is combinational::

    gate_enable = configured & ~stopped & ~(quiesce_sync & at_boundary)

After a pair reset the gate stays closed until the first load has completed.
The active settings in the stages reset to 0. The loader raises ``cfg_apply``
together with ``configured``, so it is high in the ``clk_smp`` cycle that ends
with the first gated edge. That edge loads the shadow values into every stage
at once and registers sample 0 of the 16-bit sample counter. The track thus
starts from its reset state with its programmed settings.

A later load, requested by COMMIT, raises ``cfg_mark`` on the edge where the
loader copies the held values into the shadow registers, and the sample
registered by the next gated edge is marked. ``cfg_apply`` and ``cfg_mark``
each stay high until exactly one gated edge has taken them. The mark travels
with the data through the stages, and each stage changes from its old to its
new setting on the item that carries the mark:

- The FIR uses the new coefficients for the output of the marked sample.
- The mark enters the interpolator with the FIR output of the marked sample
  and leaves with the first valid output computed in or after that cycle.
- kp and ki change when the detector error carrying the mark is applied.
- gain_step changes when the gain output carrying the mark updates G.
- The marked bit is the decision for the marked gain output k, not the bit
  that the Viterbi detectors emit while output k passes. The mark travels
  with y through the 30-output delay line (section 2.8).
- The threshold changes for the flag of the marked bit.

The packer records the index of the word that holds the marked bit and the
bit's position in it, and the sample counter gives the index of the marked
sample. These appear in LOAD_WORD, LOAD_BIT and LOAD_SAMPLE. The reference
model applies a load at the sample given by LOAD_SAMPLE, and LOAD_WORD and
LOAD_BIT confirm the alignment. A fixed handshake latency could not serve,
because the crossing takes a varying number of cycles.

A load changes the settings and not the state of the loops (G, F and tau),
so a track whose gain has left its operating range (integration notes,
section 6.3) recovers only through a pair stop and restart.

A COMMIT load is not started while the track sees ``quiesce`` or is stopped.
The commit then stays pending in the station, and the first load after the
pair reset carries the held values and clears it. A mark not yet taken by a
gated edge is dropped when ``quiesce`` arrives, because that first load
delivers the held values anyway.

2.11  Quiesce
-------------

When the synchronized ``quiesce`` is 1 and the packer reports a word boundary
(no partial word held), the gate enable falls in that same cycle, so no further
gated edge can start a new word. The ``stopped`` register is set on that edge
and keeps the gate closed. The datapath freezes while the loader and the ring
station stay clocked. Only the pair reset clears ``stopped``. A track may stop
before its first load, and it then does not start until the pair reset. Data
left in the pipeline at a stop is discarded by the reset, and the track
restarts from sample 0.

``rdc_pair`` registers each word again on the ungated ``clk_smp``, which adds
one cycle. The strobe of a track whose gate has just closed stays high, so the
partition passes each strobe once. ``quiesce_done`` is registered from the two
``stopped`` bits.

--------------------
3  Clocks and modes
--------------------

Six clocks enter the block. They are mutually asynchronous in functional mode,
and the sample clocks may each stop. Their targets are listed below.

=====================  =========  ===============  ================  ======================================================
Clock                  Period     Setup uncert.    Insertion limit   Domain
=====================  =========  ===============  ================  ======================================================
``clk_smp0``..``3``    7.35 ns    0.221 ns         4.6 ns            partition k, write side of tracks 2k and 2k+1
``clk_fmt``            7.518 ns   0.226 ns         2.7 ns            read sides, formatter port, stop controller, bus ranks
``clk_ring``           40.0 ns    1.2 ns           4.6 ns            ring controller, ring stations
=====================  =========  ===============  ================  ======================================================

Hold uncertainty is 50 ps on all clocks, and skew is at most 0.7 ns within a
domain. Timing is closed at the slow corner (1.08 V, 125 C) and, for hold,
also at the fast corner, with 5% OCV.

The block has three modes, ``func``, ``shift`` and ``capture``. In ``shift``
the chip drives the 25 MHz test clock onto all six clock ports, and the
shift constraints create one 40 ns clock on them with 1.2 ns of setup
uncertainty. ``scan_en`` is 1, which opens the clock gates through their
test enable, and ``test_mode`` holds all resets inactive. The top has six
chains (0 to 3 on ``clk_smp`` k, 4 on ``clk_fmt``, 5 on ``clk_ring``) and
each partition has five (0 to 3 on ``clk_smp``, 4 on ``clk_ring``). No chain
mixes functional domains, and the block has no clock multiplexers. Every
shift path therefore starts and ends on the tree of one clock port: in flat
timing with one test clock per port, no path that the chains use runs
between two ports' trees (own check ``check-shift-ports``, run 21), so
shift does not depend on the skew between the ports.

3.1  Scan capture
-----------------

A capture cycle is one pulse of the test clock on all six clock ports with
``scan_en`` at 0. The tester holds the following while it lasts.

=================  =====  ===========================================================
Port               Value  Effect
=================  =====  ===========================================================
``scan_en``        0      every scan flop loads its functional ``D`` input
``test_mode``      1      the reset synchronizers' outputs stay high (inactive)
``rst_n``          1      no reset is asserted
clock ports        pulse  the same test clock edge on all six, within section 3.2
=================  =====  ===========================================================

Every register of the block is a scan flop and captures. The clock gates of
the partitions take ``scan_en`` as their test enable, so in capture they
pass the pulse only where their functional enable is set, as in functional
mode, and the registers behind a closed gate keep their value. The eight
SRAMs are clocked by the same pulse on ``A_CLK`` (the write side's
``clk_smp`` k) and ``B_CLK`` (``clk_fmt``) and act on whatever enables the
shifted state gives them. They are not in a chain. The 32 read-data capture
registers of each SRAM (``u_buffer*.u_rd.capture_q``) load ``B_DOUT``,
which a pattern generator cannot predict from the chains, so their captured
value must be masked; this is the only path that the test program must
mask. Paths that cross domains in ``func`` (synchronizer first stages, the
qualified configuration and status words, the Gray pointers, ``quiesce``)
are paths of one clock here and carry full setup and hold checks. The
capture constraints have no false path, multicycle path or disabled arc;
their only exceptions are the three case analyses above, each with its
reason in the SDC.

3.2  Skew between the test clock ports
--------------------------------------

In ``capture`` the chip brings the test clock to six ports up to 2.6 mm
apart, each through its own branch behind the chip's test clock mux. The
allowance is the difference between the arrivals at any two ports, at
either corner and in either direction. It is derived below.

=============================================================  ==========
Item                                                           ns
=============================================================  ==========
Unshared branch to one port, at most 2.0 mm of buffered
clock wire at the slow corner (this block's own top carries
``clk_ring`` about 1.5 mm to a partition pin in 0.60 to
0.84 ns, run 21)                                               1.0
On-chip variation on two such branches, 5% early on one and
5% late on the other                                           0.10
Balance left by the chip's tree builder, half a buffer stage
at the slow corner                                             0.10
Allowance between any two clock ports                          0.20
=============================================================  ==========

At the fast corner the same branch is about 0.4 ns and the sum is under
0.1 ns, so 0.20 ns covers both corners. The capture constraints of the top
add it to the hold and setup uncertainty of every path between two ports'
clocks (inter-clock uncertainty, 0.25 ns of hold in all). A partition sees
the chip's allowance and, on top of it, the skew that the top's trees leave
between its ``clk_smp`` and ``clk_ring`` pins. The top delivers each
partition's two pins within 0.10 ns of each other at either corner (run 21:
0.065 ns at most at the fast corner, 0.10 ns at the slow corner, both at
``u_pair1``), and the partition's capture constraints budget 0.12 ns for it,
so its paths between the two pins carry 0.05 + 0.20 + 0.12 = 0.37 ns of hold
uncertainty. ``quiesce``, which the top launches on ``clk_fmt``, may arrive
0.20 ns before the mean ``clk_smp`` arrival at the partition.

-------------------------
4  Reset and clock stop
-------------------------

4.1  Reset synchronizers
------------------------

``rst_n`` asserts the reset of all domains asynchronously. ``rdc_reset_ctrl`` in the top
holds six ``rdc_reset_sync`` instances, one per clock. Each is a chain of
flops that is cleared asynchronously by its raw reset and shifts in a 1, so
release is synchronous to its own clock. The raw resets and chain lengths are
given below.

==================  ====================================  =======  ==================
Output              Raw reset                             Stages   Release
==================  ====================================  =======  ==================
``rst_smp_n[k]``    ``rst_n & ~pair_reset[k]``            16       16 running cycles
``rst_fmt_n``       ``rst_n``                             2        2 cycles
``rst_ring_n``      ``rst_n``                             2        2 cycles
==================  ====================================  =======  ==================

In test mode the raw input and the output of each synchronizer are both held
inactive. Holding only the output is not enough, because the pair-reset flop
sits on a ``clk_fmt`` chain and each 1 shifted through it would clear a
``clk_smp`` synchronizer whose flops are on another chain.

Every other flop has an asynchronous reset pin driven by exactly one
synchronizer output of its own clock, and resets to 0 unless stated. The
``clk_smp`` k output is the only reset of partition k's ``clk_smp`` flops and of
the write side of tracks 2k and 2k+1. The ring stations inside the partitions
use ``rst_ring_n``, so a pair reset leaves the ring and the programmed values
untouched. There is no other reset input. The only reset of one domain alone
is the pair reset of ``clk_smp`` k, which the stop controller asserts.

4.2  Stop controller
--------------------

A stop of pair k is requested by ``fmt_stop_req[k]`` or by STOP_REQ[k] in the
ring controller, and the two are ORed into one request r(k). The controller
runs in ``clk_fmt`` with one state machine per pair, whose states are listed
below.

===========  ===================================================  ==========================================================================
State        Outputs                                              Next state
===========  ===================================================  ==========================================================================
RUN          quiesce 0                                            QUIESCE when r(k) = 1
QUIESCE      quiesce 1                                            DRAIN when both write sides of the pair report closed
DRAIN        quiesce 1, reads continue                            RESET when both buffers are empty and no read is in flight
                                                                  RESET 2 cycles after the bound of 2,048 cycles, words left discarded
RESET        quiesce 1, pair reset, read-side clear,              PARKED when the pair's word count is 0 and no read is in flight
             ``afe_clk_stop``, reads blocked
PARKED       as RESET, and ``fmt_pair_parked``                    RUN when r(k) = 0, 64 cycles have elapsed since RESET entry and both
                                                                  write pointers read 0
===========  ===================================================  ==========================================================================

In QUIESCE each track finishes its current word and stops (section 2.11). The
write side of each buffer reports ``closed`` exactly two ``clk_smp`` cycles
after the later of ``quiesce_done`` and its last published pointer change, so
the closed signal cannot reach ``clk_fmt`` ahead of the final write pointer.
In DRAIN the read sides deliver the words already written. The drain ends when
both buffers read empty against their final write pointers and no read of the
pair has been launched without reaching the skid buffer.

If 2,048 cycles in DRAIN pass first, no further read of the pair is issued.
Two cycles later, once the read pointers and levels have settled, the words
left in both buffers are counted, saturating at 511. The discard toggle of the
pair then flips and the pair enters RESET. The toggle flips only on these bound
events. A word already launched to the SRAM is always delivered.

In RESET the pair reset is asserted, both read sides are cleared synchronously
and ``afe_clk_stop[k]`` tells the AFE that it may stop the clock. These three
come from one register per pair. ``quiesce`` stays 1 from QUIESCE through
PARKED. The pair moves to PARKED, and ``fmt_pair_parked[k]`` rises, only when
the port's word count of the pair is 0 and no read of the pair is in flight,
so the last launched word has been accepted. The pair restarts only from
PARKED, once the request is withdrawn, the hold time is over and both write
pointers, reset by the pair reset, read 0 in ``clk_fmt``.
``afe_clk_stop[k]``, the pair reset, the read-side clear, ``quiesce`` and
``fmt_pair_parked[k]`` then fall together.

A request that is withdrawn during QUIESCE, DRAIN or RESET does not abort the
sequence. The pair parks and restarts at once from PARKED after the hold time.
A ring request and a formatter request each keep the pair parked until both are
withdrawn.

4.3  AFE clock stop and restart
-------------------------------

The AFE must stop the converter clock within 56 ``clk_fmt`` cycles (421 ns) of
``afe_clk_stop[k]`` rising, and may restart it once ``afe_clk_stop[k]`` falls.
The block keeps ``afe_clk_stop[k]`` and the pair reset asserted for at least 64
``clk_fmt`` cycles from RESET entry, even when the request has been withdrawn
(section 10.9). After the restart the ``clk_smp`` k synchronizer holds the
partition in reset for 16 running cycles. The ``clk_smp`` side of the station
then loads the held values, the gate opens and the track starts from sample 0. Both buffer
pointers read empty on both sides, because the write side was reset and the
read side was cleared.

-------------------------------------------
5  Elastic buffers and formatter port
-------------------------------------------

5.1  Buffers
------------

Each track has one ``rdc_buffer``, made of a write side ``rdc_buffer_wr`` on
``clk_smp`` k, a read side ``rdc_buffer_rd`` on ``clk_fmt`` and the SRAM wrapper
``rdc_buffer_ram`` around ``RM_IHPSG13_2P_256x32_c2_bm_bist``. Port A writes on
``clk_smp``, port B reads on ``clk_fmt``. The bit masks are all ones, ``A_DLY``
and ``B_DLY`` are tied to 1 and the BIST inputs are held at 0.

The pointers are 9 bits (8 address bits and a wrap bit) and cross as Gray code
through two-flop synchronizers. On each ``word_valid`` the write side writes at
``wr_ptr[7:0]`` and advances, unless the buffer is full
(``wr_ptr - rd_ptr_sync = 256``). A word that arrives while the buffer is full
is dropped and toggles ``ovf_toggle``, which sets the track's sticky OVERFLOW
bit in the ring controller. The SRAM write is registered one cycle after the
pointer moves, and the Gray copy of the pointer is published on that same
edge, so the read side never sees a word before it is written. Because the
read pointer reaches the write side two or three cycles late, the buffer can
report full for a few cycles after space has been freed.

5.2  Read path
--------------

The arbiter's grant is registered into ``B_MEN``, ``B_REN`` and ``B_ADDR``. The
SRAM output goes straight into a capture register (``capture_q``) placed at
the SRAM pin edge, in the cycle after the SRAM's clock edge. The read side
clear holds ``rd_ptr`` at 0 while the pair is in RESET or PARKED and blocks
any read.

5.3  Formatter port
-------------------

``rdc_fmt_port`` has an 8-entry skid buffer of {track[2:0], data[31:0]} ahead of
the output registers ``fmt_valid``, ``fmt_data`` and ``fmt_track``. A word
transfers on a ``clk_fmt`` edge with ``fmt_valid`` and ``fmt_ready`` both high.
Reads are launched against credits. A read may start only while the words in
flight, in the skid buffer and in the output register number fewer than 8.
The round trip from the launch to the return of the credit is at most 6 cycles
(section 10.2), so with ``fmt_ready`` high the port returns one word per
cycle while any buffer holds one.

The read side registers three fill flags (at least 1, 2 and 3 words), and the
port registers them again, so no path crosses the buffer column twice in one
cycle. The flags therefore lag by two cycles, and a track is eligible only if
it still holds a word after the reads issued in the last two cycles and its
pair is not blocked. The arbiter serves the eligible tracks in round-robin
order. The search starts after the last granted track and at most one read
starts per cycle. Per pair, the port counts the words launched and not yet
accepted (``pair_words``), which the stop controller uses together with the
reads in flight.

---------------------
6  Register ring
---------------------

The ring is a 9-bit daisy chain on ``clk_ring``. It enters at ``ring_in`` on
the east edge, passes the ring controller (hop 0) and the stations of
``u_pair0`` to ``u_pair3`` (hops 1 to 4), and returns at ``ring_out``. Each
element registers each symbol once, so the ring latency is 5 cycles. A frame
of three symbols addresses its element by a hop count that each element
decrements, so the four placements of the partition need no strap pins. The
ring controller holds the stop requests, the parked, overflow and discard
status and an ID. Each station holds the settings and load status of its two
tracks. The frame rules and the register map are given in the Interface
Specification, sections 6 to 9.

Overflow and discard events cross to ``clk_ring`` as toggles through
``rdc_sync``. The stop controller keeps, per pair, the count of words discarded
at the last bound and a toggle. The ring controller adds the count to
DISCARDk on each change of the synchronized toggle, saturating at 255. The
count is stable for many cycles after its toggle changes, so it is read
without a synchronizer. When a discard update and a write to DISCARDk fall in
the same cycle, DISCARDk takes min(count, 255). A new overflow wins over a
write-one-to-clear of the same OVERFLOW bit in the same cycle.

A pair reset clears the overflow toggles of its write sides. The ring
controller synchronizes the pair reset to ``clk_ring`` and ignores toggle
changes of that pair's tracks while it is high. The toggles are compared one
cycle late, so that the mask always arrives ahead of the change. A pair stop
therefore never sets OVERFLOW.

The loader of each track keeps the sample, word and bit of its last mark
and flips a toggle when they change. On the change of the synchronized
toggle, while the synchronized ``configured`` (STATUS[0]) is 1, the
station takes them into a stage that its two tracks share, and moves the
stage into the track's LOAD registers three ``clk_ring`` cycles later,
only if ``configured`` has read 1 throughout. A change of the other track
waits until the stage is free. The pair reset clears the mark record, its toggle and
``configured`` at once, at any point of the ``clk_ring`` cycle. The last of
these reads samples ``configured`` one edge after the stage was loaded,
so a record taken during or after the reset is dropped, and a pair
restart never changes the LOAD registers.

----------------------
7  Write-data bus
----------------------

The formatter's 144-bit write-data bus enters on the south edge at
``wbus_in`` and leaves on the north edge at ``wbus_out``, registered exactly
twice on ``clk_fmt`` and reset by ``rst_fmt_n``. The bus is split into four
36-bit slices, and slice c (bits [36c+35:36c]) crosses the partition row in
the channel east of ``u_pair`` c. The rank-1 registers ``u_wbus_rank1_c0`` to
``_c3`` sit at the south mouth of each channel and the rank-2 registers
``u_wbus_rank2_c0`` to ``_c3`` at its north mouth, next to the pins. Both are
instances of ``rdc_wbus_rank`` with ``WIDTH = 36``.

---------------------------
8  Floorplan and clocking
---------------------------

8.1  Outline and regions
------------------------

The outline is derived from the measured cell area of ``rdc_pair`` at six
taps. Every flop is counted at the size of its scan twin
(``sg13g2_sdfrbpq_1``, 63.5 um2), because the layout flow swaps each flop for
it after the floorplan. The partition core holds this area at 58%
utilization. The partition die adds 10 sites (4.80 um) on the west and east
sides of the core and 2 rows (7.56 um) on the south and north sides. The top
is the partition height plus a band of 41.58 um (11 rows) along the south and
north edges, and it is 1.6 times as wide as it is tall. The core height is
solved so that the top keeps this ratio with the regions listed further
below. It is then rounded to whole rows, and the core width to whole sites.
The steps are given in the table below. The outline was fixed at RTL
freeze with these figures. The netlist after the change of the
interpolator's taps (commit a474fcd) holds 330,947 um2 with its flops as
scan twins, 58.5% of the same core.

===================================================  ====================================
Step                                                 Value
===================================================  ====================================
Partition cell area, synthesis at six taps           281,902 um2
Partition cell area, every flop as its scan twin     327,808 um2
Partition core at 58% utilization                    374.88 um x 1,508.22 um (565,402 um2)
Partition die                                        384.48 um x 1,523.34 um
Top height, partition die and two bands              1,606.50 um
Top width, 1.6 x height                              2,570.40 um
Top area                                             4.129 mm2
===================================================  ====================================

The regions from west to east are listed below. The west band and the
channels are 83 sites (39.84 um) wide. The gap east of the SRAM column takes
up what is left of the width and must not exceed the 40 um of a plain
channel.

===============  ============  =============  ===============================================================================
Region           Width (um)    East edge      Contents
===============  ============  =============  ===============================================================================
West band        39.84         39.84          input buffers and repeaters of the west-edge ports
Partition row    4 x 424.32    1,737.12       ``u_pair0`` to ``u_pair3``, each 384.48 um wide with a 39.84 um channel east of it
SRAM column      702.83        2,439.95       four pair blocks of two SRAMs and a logic channel
Gap              30.45         2,470.40       plain channel
East strip       100.00        2,570.40       formatter arbiter and skid buffer, ring controller, reset and stop controller, pins
===============  ============  =============  ===============================================================================

8.2  Partition
--------------

``rdc_pair`` is hardened once and placed four times, with the die given in
section 8.1. Track 0 fills the south half and track 1 the north half.
Samples, ``clk_smp`` and ``ring_in`` enter on the west edge. Words,
``quiesce_done`` and ``ring_out`` leave on the east edge, so the ring passes
from each partition to the next across one channel. The partition routes on
Metal1 to Metal4.

8.3  Buffer column
------------------

The buffer column holds four pair blocks stacked from south (pair 0) to north
(pair 3). Each SRAM is 702.83 um wide and 136.97 um tall. Each block holds
SRAM 2k mirrored so that its pins face up, a logic channel, and SRAM 2k+1
with its pins facing down. Both pin edges thus face the channel, which holds
the write sides, read sides and capture registers of the two tracks. Every
SRAM has a 10 um halo. The stack starts 20 um from the south and north edges,
the blocks are 20 um apart, and the four logic channels share the rest of the
height::

    channel = (1,606.50 - 8 x 136.97 - 2 x 20 - 3 x 20) / 4 = 102.69 um

A block is then 2 x 136.97 + 102.69 = 376.63 um tall.

8.4  Top routing
----------------

Metal5 runs east-west in SG13G2 and the partitions own Metal1 to Metal4, so no
north-south wire can pass over a partition. The samples of partitions 1 to 3
and the words of partitions 0 to 2 run east-west on Metal5 over the partitions,
with repeaters in the channels. The write-data bus crosses the row
north-south in the four channels, 36 bits in each, on Metal2 and Metal4, and
its pins are grouped at the channel mouths.

8.5  Clock distribution
-----------------------

``clk_smp`` k enters on the west edge and feeds partition k and the write
sides in pair block k of the buffer column. The top tree to the buffer column
is balanced against the tree inside the partition, whose latency comes from
the partition timing model, to hold the 0.7 ns skew. ``clk_fmt`` enters on the
east edge and feeds the east strip, the read sides and the bus ranks at the
channel mouths. The run to the channel east of ``u_pair0`` is the longest and
the hardest to fit within the 2.7 ns insertion limit. The capture registers of one SRAM hang on one
subtree with its ``B_CLK`` pin, and their skew is held to 0.3 ns. With a
fanout limit of 8 the 32 capture flops need at least five leaf nets, so they
cannot share a single leaf with ``B_CLK``. ``clk_ring`` enters on the east edge
and feeds the ring controller and the four stations. The SRAM inputs need up to
1 ns of hold at the slow corner, which is met with delay cells.

---------------
9  Power grid
---------------

The partitions use Metal1 rails and Metal4 straps, with their supply pins on
the Metal4 straps. The top adds Metal5 straps east-west over the partitions and
over the SRAMs, where they connect to the SRAM pins ``VDD!``, ``VDDARRAY!`` and
``VSS!`` on Metal4, TopMetal1 straps north-south and TopMetal2 straps
east-west. The 3% static IR-drop limit is split between the levels, because
their drops add. A partition may drop 1.5% (18 mV at 1.2 V) inside itself, and
the top may drop 1.5% from its pins to the partition and SRAM pins.

------------------------------
10  Sizes and margins
------------------------------

10.1  SRAM read budget
----------------------

The SRAM read path leaves little margin, so the capture register sits at the
SRAM. The budget at the slow corner is worked out below.

===========================================================  ==========
Item                                                         ns
===========================================================  ==========
``clk_fmt`` period                                           7.518
``B_CLK`` to ``B_DOUT``, 5.3 ns with 5% OCV                  -5.565
Capture flop setup (``sg13g2_sdfrbpq_1``)                    -0.34
Setup uncertainty                                            -0.226
Left for wire and skew                                       1.39
===========================================================  ==========

10.2  Credits and skid depth
----------------------------

The credit round trip is counted in ``clk_fmt`` cycles from the grant. Each
event below takes place on the edge that ends the cycle given, except the
last, which is the cycle of the next grant.

=======  ==========================================================
Cycle    Event
=======  ==========================================================
0        grant, credit taken, ``B_MEN``, ``B_REN``, ``B_ADDR`` registered
1        SRAM clock edge
2        ``capture_q`` loaded
3        skid buffer entry written
4        output register loaded
5        word transfers with ``fmt_ready``
6        credit used for a new grant
=======  ==========================================================

A port with C credits and a round trip of R cycles returns min(1, C/R) words
per cycle. With R = 6 it needs 6 credits and 6 skid entries. Eight are
provided, which leaves two cycles for a registered ``fmt_ready`` or one more
read stage. A two-entry skid buffer would have returned about 500 words per
1,000 cycles.

The offered load is well below the port rate. A track produces one word per 16
valid outputs, so the eight tracks offer at most 8/16 word per ``clk_smp``
cycle, which is 0.51 word per ``clk_fmt`` cycle. A buffer of 256 words holds
4,096 bits, about 30 us of output per track while the formatter is stalled.

10.3  Ring latency
------------------

Five elements each register a symbol once, so ``ring_out`` follows ``ring_in``
by 5 cycles (200 ns). A read returns its data in S2 at ``ring_out`` 7 cycles
after S0 entered. Frames can follow each other without a gap, so the ring
carries at most one access per 3 cycles (8.3 million per second).

10.4  Drain bound
-----------------

A pair holds at most 2 x 256 = 512 words. When all eight tracks hold words,
round robin gives the pair two grants in eight cycles, so its buffers empty at
a quarter of the port rate. The drain bound of 2,048 cycles (15.4 us) equals
the time to drain two full buffers at that rate. With ``fmt_ready`` high a
drain normally ends long before the bound, because the buffers hold few words,
and only the extreme case of all eight buffers full at the stop comes near it.
A formatter that holds ``fmt_ready`` low for part of such a drain leaves words
in the buffers at the bound, and these are discarded and counted in DISCARDk.

10.5  Loop filter range
-----------------------

F spans plus or minus 2^23 units of 2^-24 sample, which is 0.5 sample per
cycle. An oversampling of 1% needs the phase to advance by 0.01 sample per
cycle, or 167,772 units of F, which is 2.0% of its range. F >>> 8 then adds
655 units of 2^-16 sample to the phase in each cycle. At 1% the phase wraps
once in about 100 outputs, and at 0.1% once in about 1,000.

10.6  Phase accumulator
-----------------------

The phase carries 16 fraction bits (2^-16 = 1.5 x 10^-5 sample) and one
integer bit. At an offset of 0.1% the frequency term adds 65.5 LSB per cycle,
which a 5-bit fraction would truncate to zero. The top 5 fraction bits select
the phase, in steps of 1/32 sample.

The wrap rule assumes that D stays within plus or minus 65,535, so that a
forward wrap lands below 2.0. Because slice() returns 0 for magnitudes up to
16, the detector error e lies within plus or minus 111. F >>> 8 lies within
plus or minus 32,768, so kp = 8 keeps D within 61,184, while kp = 9 would allow
89,600. LOOP_KP is therefore limited to 8, and the default of 7 keeps D within
46,976.

The range of two samples with a start at 1.0 leaves one sample of room for
backward moves during acquisition, where the phase is clamped at 0. Forward
drift from oversampling is taken by the wrap.

10.7  Gain range
----------------

The gain is G >> 8 in units of 1/256, from 0 to 1023, or 0 to 4.0. PR4 levels
of plus or minus 18 ADC codes reach the slicer target of 32 at a gain of about
1.8.

10.8  Reset release
-------------------

A ``clk_smp`` synchronizer releases 16 running cycles (118 ns) after its raw
reset ends. The ``clk_fmt`` and ``clk_ring`` synchronizers release after 2
cycles.

10.9  Stop hold and AFE response
--------------------------------

The AFE may take up to 56 ``clk_fmt`` cycles (421 ns) to stop the clock after
``afe_clk_stop`` rises. The block holds ``afe_clk_stop`` and the pair reset for
at least 64 cycles (481 ns). The clock is therefore stopped at least 8 cycles
(60 ns) before the pair can leave reset, which covers the output delay of
``afe_clk_stop``. Without the hold a short request could release the pair
reset first, and the AFE would then stop the clock of a running partition.

10.10  Channels and Metal5
--------------------------

A 40 um channel holds 83 tracks on Metal2 and 83 on Metal4 at a pitch of
0.48 um. The 36 bits of one bus slice use 22% of them, which leaves room for
repeaters and the wires that cross the channel on Metal5. Over ``u_pair3`` the
top runs the words of three partitions (201 nets) and about 20 control and ring
nets on Metal5, against about 3,500 tracks at a pitch of 0.42 um over the
partition height, less the power straps.

----------------
11  Cell budget
----------------

The plan allowed about 16,500 cells per partition, of which 8,000 per track
and 500 for the ring station, and 10,000 in the top's own logic. The first
synthesis (``runs/01_first_synthesis.rst``) gave the partition 18,491 cells at
eight FIR taps, 17,898 at seven and 17,142 at six. ``FIR_TAPS`` was set to 6,
the count nearest 16,500 within the allowed range of 6 to 10. At six taps the
partition holds 3,155 registers in 281,902 um2.

The measured counts are listed below. The units of the track were counted at
eight taps, so ``rdc_fir`` is smaller at six. The counts of the top are those
of its netlist at commit 5a74903. ``rdc_interp`` and the partition total are
counted at commit a474fcd, after the interpolator's taps changed (section
2.3).

============================  ==========  ============  ===============
Unit                          Instances   Plan (each)   Measured (each)
============================  ==========  ============  ===============
``rdc_fir``                   8           2,400         2,176
``rdc_interp``                8           1,800         1,379
``rdc_gain``                  8           650           687
``rdc_timing``                8           850           1,003
``rdc_viterbi``               8           800           495
``rdc_asperity``              8           1,300         2,061
``rdc_packer``                8           200           287
``rdc_config_loader``         8           n/a           347
``rdc_track`` own logic       8           n/a           158
``rdc_ring_station``          4           500           1,271
``rdc_pair`` own logic        4           n/a           279
``rdc_pair`` total, six taps  4           16,500        17,427
``rdc_buffer_wr``             8           part of top   about 238
``rdc_buffer_rd``             8           part of top   about 178
``rdc_fmt_port``              1           part of top   about 1,780
``rdc_stop_ctrl``             1           part of top   653
``rdc_ring_ctrl``             1           part of top   494
``rdc_reset_ctrl``            1           part of top   about 75
``rdc_wbus_rank``             8           36 flops      36 flops
Top own logic total           1           10,000        7,552
============================  ==========  ============  ===============

-----------------
12  Verification
-----------------

The reference model is written in SystemVerilog and is bit-exact at the
formatter port, per track. The self-checking testbench drives the top level. An
AFE model produces PR4 samples of plus or minus 18 codes with 0.7 code rms
noise, at a chosen bit-rate offset and phase, and stops its clock at a random
delay of at most 56 ``clk_fmt`` cycles after ``afe_clk_stop`` rises. A ring host
sends frames, and a formatter model drives ``fmt_ready`` and
``fmt_stop_req``. Words are compared per track in order. The start of each
track after a reset, and a marked sample lost in a stop, are found by matching.

12.1  Runs
----------

The testbench runs are listed below. Each is selected by its name and a
seed or a list of seeds. The seeds of a list run one after another, each
from a fresh reset of the bench and the design, and each draws the same
stimulus as it does alone. ``stop_restart`` runs seeds 3, 34 and 32 and
``dr4_live_config`` seeds 8, 9 and 10, each list in one run.

======================  =============================================================  ====================================================================
Run                     Stimulus                                                       Checks
======================  =============================================================  ====================================================================
``workload``            all tracks running, ``fmt_ready`` held low while the buffers   ``FIGURE fmt_words_per_kcycle N`` over the first 1,000 cycles
                        fill, then raised with the skid buffer full, then random       (target 1,000), one transfer per edge, all words against the model,
                                                                                       activity for power
``reset``               ``rst_n`` and each pair reset alone, in mid-traffic, then      an access in the first cycle after each domain's reset ends,
                        ``rst_n`` pulsed with ``test_mode`` high, which falls within   output values during reset, all tracks after the restart,
                        16 ``clk_smp`` cycles of its release                           every track running on through the reset in test mode
``stop_restart``        every pair stopped and restarted four times in random order    other six tracks bit for bit, ``fmt_ready`` high during the drains,
                        (16 stops) under load, requests from the ring, the formatter   ``afe_clk_stop`` high for at least 64 cycles, credits plus words
                        or both, held from 0 to 300 cycles                             held equal to the skid depth, OVERFLOW and LOAD registers unchanged,
                                                                                       decided bits against the written bits (section 12.2)
``overflow``            ``fmt_ready`` held low until every buffer is full, then stops  OVERFLOW bits, one gap per dropped word and the words around it,
                        of every pair while the port is blocked                        drain bound with discards in DISCARDk, no pair parked while the port
                                                                                       holds its words
``registers``           every register of the controller and the four stations,        reset values, access types, refused writes, unmapped addresses,
                        frames back to back, commands 00 and 11                        hop beyond 4
``dr1_offsets``         offsets of 0.1% (tracks 0 to 3) and 1% (tracks 4 to 7)         50,000 decided bits per track against the written bits and the model
``dr3_asperity``        half-sample phase on every track, an asperity injected on      no erasures on tracks 0 to 3, the bits of the asperity flagged
                        tracks 4 to 7                                                  on tracks 4 to 7
``dr4_live_config``     every datapath register written and committed under load,      48 marks, each with LOAD_SAMPLE, LOAD_WORD, LOAD_BIT and the words
                        16 commits per seed, seeds 8, 9 and 10 in one run              against the model
``dr6_restart_config``  non-default settings, stop and restart, writes while parked,   both tracks against the model after the restart, no load started
                        then a COMMIT of each track that reaches its station 0.5 to    by the late COMMIT (STATUS[1] clear, a write of a held value taken),
                        8 ns after the stop controller registers ``quiesce``, then     LOAD registers unchanged after the restarts, STATUS[2] clear once
                        COMMITs of track 1 timed from the model so that a mark falls   the track of a dropped mark has stopped, both cases met within 16
                        on the last bit of the word where a stop takes effect, or a    and 12 tries
                        load ends in the cycle before ``quiesce`` arrives at a word
                        boundary
``r21_phase_steps``     eight steps of 0.3 bit each way in the AFE signal, at equal    phase held at 0 and wrapped forward, every bit against the model
                        sample and bit rates
``load_stop``           a mark on every track, then 56 COMMITs of new settings, each   LOAD registers while parked and after the restart equal to the
                        followed by a stop of its pair 200 to 900 ns after the         values before the COMMIT or to the mark of that COMMIT (both seen),
                        COMMIT lands, delays spread over the range and drawn from      the other track's LOAD registers unchanged, the words against the
                        the seed                                                       model with or without the mark
======================  =============================================================  ====================================================================

12.2  Decided bits against written bits
---------------------------------------

In ``workload``, ``reset``, ``stop_restart`` and ``dr1_offsets`` the decided
bits of every track are also compared with the written bits. Each reset or
restart of a track begins an epoch with the loops at their reset values.
The timing and gain loops lock within 967 valid outputs, the longest
acquisition in 960 tracks of the channel runs below at offsets up to 1%,
where lock means 256 outputs in a row with a slicer deviation below 8 rms
and no bit error. The median is 207 outputs. The frequency register settles
more slowly and reached 90% of its final value after about 2,700 outputs at
offsets above 0.9% (run 09, with the earlier taps).

The comparison therefore starts at decided bit 2,000 of an epoch, and an
epoch is compared only if it holds at least 2,600 decided bits. The lag
between decided and written bits is the one that matches bits 2,000 to
2,255 with at most 16 differences. The bound is at most 1 error in 1,000
bits, taken over all compared epochs of a track in one run, because an
epoch cut short by a stop can hold fewer compared bits than one error
event spans. A track that loses lock after a restart still fails it
(``make bound-bad``).

The error figures of the test channel are listed below. They were measured
by ``make channel-figures`` over seeds 121 to 240, each a run of 100,000
bits per track without stops (``+test=channel +channel_report``), with every
track at its default settings (run 17). An error event ends 16 bits after
its last error, a burst is an event of more than 8 errors, and a slip is
taken where the 256 bits after an error match at another lag.

==================================  ==============================================
Item                                Value
==================================  ==============================================
Compared bits                       94.45 million, 960 tracks
Bit errors                          0
Error events, bursts, slips         0, 0, 0
Lock                                at most 967 outputs, median 207
Slicer deviation at p = 0           1.47 rms, peak 11
Slicer deviation at p = 16          3.60 rms, peak 14
Largest deviation, any phase        3.63 rms (p = 15, 17), peak 15
Converter offset tolerated          plus or minus 2 ADC codes (run 26)
==================================  ==============================================

The slicer deviation is y - 32 d, with d the ideal PR4 symbol from the
written bits, taken after decided bit 2,000. With the Catmull-Rom taps of
the first design the same runs gave 726 errors in 235 events, 2 bursts and
1 slip, and a deviation of 5.15 rms at p = 16 against 3.00 at p = 0. Each
event then started from a deviation of 14 to 18 near half a sample, where a
few wrong slicer decisions pushed the timing loop off its alignment
(design review R3-1).

The converter offset is the largest DC offset of the samples at which every
start acquires before decided bit 2,000 and keeps the bound (run 26,
longest acquisition 1,265 outputs). At 3 codes the longest acquisition of
the same runs kept only 55 outputs in hand, and a start at a bit-rate
offset near 1% can lock after decided bit 2,000 or slip by one bit. At 4
codes some tracks at bit-rate offsets near 1% were still acquiring at
decided bit 2,000 and failed the bound.

12.3  Own checks
----------------

The project's own checks are listed below.

=========================  ==============================  ==================================================================
Check                      Command                         Checks
=========================  ==============================  ==================================================================
Scan shift                 ``make scan-shift-pair``,       every chain of both levels, 1 and 0 through each pair-reset flop
                           ``make scan-shift-top``
Four-state reset run       ``make xreset``                 no control output unknown after reset
Reset-domain report        ``make check-resets``           each flop reset by one synchronizer output of its own clock
Flat timing                ``make check-flat-timing``      both levels timed together, in all three modes; in shift mode
                                                           the data pins of scan flops are reported apart and judged in
                                                           capture mode; ``make check-flat-capture-bad`` must fail it on
                                                           the layouts of release 1.0; ``FLAT_LIBRARY=signoff`` reads the
                                                           cell library that the sign-off command reads
Shift between ports        ``make check-shift-ports``      no shift path between two clock ports' trees, flat, one test
                                                           clock per port
Flat clocks                ``make check-clocks-flat``      skew and insertion of every domain over both levels
Hierarchy hold             ``make check-hierarchy-hold``   flat hold met at every partition pin, and no more than 0.15 ns
                                                           below the partition views, port references taken out
Floorplan check            ``make check-floorplan``        pin sides, keep-outs, channels of at most 40 um, west band,
                                                           utilization, scan chains
Strict antenna deck        ``make antenna``                no marker over the kit's limits, a diode counted only where it
                                                           joins on the same or a lower metal
Hand-off views             ``make check-views``            the top's LEF against its DEF, its Liberty against flat timing
Channel figures            ``make channel-figures``        errors, events, bursts, slips, lock and slicer deviation by
                                                           interpolator phase over channel seeds 121 to 240
Written constraints        ``make check-sdc-136``          the 136 MHz grade's SDC, written back by the timer, equal to
                                                           release 1.2's in all modes at both levels
Repair stage pass-through  ``make eco-pass-through``       the last repair stage, run on its own output, repairs nothing
                                                           and writes its DEF and netlists unchanged
=========================  ==============================  ==================================================================

-------------
13  Status
-------------

13.1  RTL freeze
----------------

RTL freeze is declared at commit 5a74903, with ``FIR_TAPS`` at 6. The outline
of 2,570.40 um x 1,606.50 um (section 8.1) was fixed with it, and the
specification's limits hold it, and the partition's 384.48 um x
1,523.34 um, as die-area goals. After the
freeze an RTL change needs a reason from a report, a review or a failing test.
One such change was made: the interpolator's tap table (section 2.3, commit
a474fcd), for the failing run ``stop_restart`` seed 32 (design review R3-1).
Its ports, its structure and the outline are unchanged.

13.2  Release 1.1
-----------------

Release 1.0 timed ``func`` and ``shift``. Release 1.1 adds the capture mode
(sections 3.1 and 3.2) and repairs its hold by an ECO on the layouts of
release 1.0 (design review R3-3): delay cells before the capturing flops, 254
in the partition and 61 at the top, with ports, pins, outline, placement and
clock tree kept. The RTL, and the scripts that build release 1.0's
databases, are unchanged, so ``make`` rebuilds release 1.0 and applies the
ECO to it (``flow/capture.mk``). Each changed level has its own sign-off
configuration, ``signoff/rdc_pair_eco.toml`` and
``signoff/holbeach_rdc_eco.toml``, with the same locked limits, the three
modes, a frozen table whose start is the released layout, and targets for
capture hold at both corners and for the cells added.

13.3  Release 1.3
-----------------

Release 1.3 adds the 160 MHz grade of section 14 and changes no RTL. The
functional constraints take the sample period and its setup uncertainty
from ``GRADE``, and every bound that followed 7.35 ns from them; the
136 MHz grade's constraints, as the timer writes them back, are those of
release 1.2. The 136 MHz grade's layouts are release 1.1's.

13.4  Release 1.4
-----------------

Release 1.4 gives the 160 MHz grade base layers with spare cells and
makes STATUS[3] as a metal-only change on them (section 15). The RTL of
the checkout is unchanged; the change's RTL is a patch applied to a copy.
The 136 MHz grade's layouts are release 1.1's.

------------------------
14  Speed grade s160
------------------------

14.1  Clocks
------------

The 160 MHz grade, ``s160``, runs the four sample clocks at 6.25 ns and
keeps everything else of the 136 MHz grade: the RTL of release 1.1
(``FIR_TAPS`` at 6), the reference model, the testbench, the outline, the
partition's size and its four placements, the SRAM column and its
orientation, and the pin sides and pin order. Both levels are
synthesized, placed, clock-tree synthesized and routed again for the
faster clock. ``GRADE=s160`` on make's command line chooses it, with its
files under ``build/s160``; without it make builds the 136 MHz grade as
released.

=====================  =========  ===============  ==============  ================
Clock                  Period     Setup uncert.    Hold uncert.    Insertion limit
=====================  =========  ===============  ==============  ================
``clk_smp0``..``3``    6.25 ns    0.188 ns (3%)    0.05 ns         4.6 ns
``clk_fmt``            7.518 ns   0.226 ns         0.05 ns         2.7 ns
``clk_ring``           40.0 ns    1.2 ns           0.05 ns         4.6 ns
=====================  =========  ===============  ==============  ================

The setup uncertainty is 3% of the period rounded up to the picosecond,
as at 7.35 ns (0.221 ns). Skew stays within 0.7 ns in each domain, and the
static IR drop within 1.5% at each level. ``shift`` and ``capture`` are
those of section 3, with the 40 ns test clock on every clock port and the
0.20 ns allowance between the ports of section 3.2. At 6.25 ns the eight
write sides fill the buffers at 80 M words/s against the formatter port's
133 M words/s (run 25), so the port still drains them.

The functional constraints of each level set the sample period and its
setup uncertainty in one place, at their head, from ``GRADE`` (a
variable of the timer's session or of its environment), and take every
bound below from them. The shift and capture constraints do not depend
on the sample period. The 136 MHz grade's constraints, as the timer
writes them back with ``write_sdc``, are those of release 1.2 in all
three modes at both levels (``make check-sdc-136``; the same comparison
fails when the constraints are read in the 160 MHz grade,
``make check-sdc-136-bad``).

14.2  AFE budget
----------------

The AFE's own output delay is 3.3 ns at the top's pins, as in the
136 MHz grade. Inside the block a sample crosses the west band and, for
partitions 1 to 3, runs on Metal5 over the partitions to its partition's
pins; ``u_pair3``'s pins lie 1.31 mm from the west edge. The split is
derived again for 6.25 ns:

=============================================================  ==========
Item                                                           ns
=============================================================  ==========
Period less setup uncertainty                                  6.062
Converter output delay, at the top's pins                      3.3
Left for the top's wire and the partition, together            2.762
Top's wire to the farthest partition                           1.5
Partition, from its pin to the sample registers                1.262
=============================================================  ==========

The partition's input budget therefore stays 4.8 ns (3.3 ns and 1.5 ns)
and keeps 1.262 ns inside, against 2.329 ns at 7.35 ns. The partition's
path from ``afe_sample`` to ``sample_q`` is an input buffer and a delay
cell that holds the capture-mode hold at the pin, about 0.35 ns at the
slow corner, and the sample registers sit behind the track's clock gate,
later than the mean arrival that the budget counts from. The partition
meets it with +0.006 ns in the flow's timing and the top carries the
farthest samples, to ``u_pair3``, within its share (runs 31 and 32).

14.3  Bounds taken from the sample period
-----------------------------------------

Each bound below was set from one sample period and follows it. Each is a
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``,
and none is a multicycle or false path inside one clock.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Bound
     - 7.35 ns
     - 6.25 ns
     - Why it holds, and what tests it
   * - Gray write pointer, ``clk_smp`` k to ``clk_fmt``
     - 7.35
     - 6.25
     - The pointer moves at most once a sample period and one bit at a time, so with every bit within one sample period of the others the synchronizer sees the old or the new value. The bench compares every word with the model in ``workload``, ``overflow`` and the stop runs.
   * - Gray read pointer, ``clk_fmt`` to ``clk_smp`` k
     - 7.35
     - 6.25
     - It moves at most once in 7.518 ns; one sample period, the shorter of the two, bounds it.
   * - Pair reset, closed and overflow levels, discard toggle, ``clk_smp`` k to ``clk_fmt`` or ``clk_ring``
     - 7.35
     - 6.25
     - Levels held for many cycles; the bound keeps each synchronizer's first stage within one cycle of the launch.
   * - ``quiesce``, top
     - 4.35
     - 3.25
     - One sample period from the stop controller's register to the partition's first synchronizer stage, less the partition's 3.0 ns. ``quiesce`` is a level held from QUIESCE to PARKED; the bench's stop-latency assertion (3 ``clk_fmt`` and 4 ``clk_smp`` cycles at least) and the ``stop_restart`` runs judge it.
   * - ``quiesce``, partition
     - 3.0
     - 3.0
     - From the pin to the first stage of ``u_quiesce_sync``, which sits at the pin.
   * - ``rst_n``
     - 7.35
     - 6.25
     - It asserts all six synchronizers within one sample period, and each releases in its own domain. The ``reset`` run checks an access in the first cycle after each domain's reset ends.
   * - ``clk_ring`` and ``clk_smp``, partition
     - 7.35
     - 6.25
     - Station handshake levels and values held under a synchronized qualifier; one sample period bounds the skew between the bits of a word.

Two bounds do not follow the sample clock and are the same in both
grades: ``clk_ring`` to and from ``clk_fmt`` (7.35 ns, a little under one
``clk_fmt`` period) and ``afe_clk_stop`` (7.518 ns, one ``clk_fmt``
period). The reset fan-out inside a partition is timed as recovery and
removal against ``clk_smp``: ``rst_smp_n`` keeps its 3.5 ns input budget,
which leaves 2.562 ns inside the partition at 6.25 ns (3.629 ns at
7.35 ns). A ``clk_smp`` synchronizer releases 16 running cycles, 100 ns,
after its raw reset ends.

14.4  Layout and closure
------------------------

The grade keeps the released floorplan: outline, partition size and
placements, the SRAM column, keep-outs, channels and every pin where it
was. No pin moved, since no path of the grade asked for it (run 31).
Synthesis targets 6.25 ns. Placement, the clock tree and routing are
timing-driven with the grade's constraints. The partition's clock tree is
built from the inverters and buffers that the 136 MHz grade's tree used:
left to itself, the tree builder kept to one buffer family with capture
mode loaded, which added 0.5 ns of latency and with it the hold that the
partition's sample pins ask of the top (run 31). No skew was built on
purpose: the paths that bound the grade, the sample inputs at both
levels, are held between a setup and a hold check, and skew would move
both together.

Hold is repaired in the flow, at the clock tree, after global routing and
in the last repair stage, for ``func``, ``shift`` and ``capture``
together at the slow and the fast corner, with the 0.20 ns allowance of
section 3.2 in capture. The last repair stage, ``7_eco``, times all three
modes at both corners, repairs only what misses, and passes the database
through unchanged where nothing does (design review S160-1). The grade's
views, hand-off and sign-off configurations (``signoff/rdc_pair_s160.toml``,
``signoff/holbeach_rdc_s160.toml``) read its outputs; the capture ECO
stage of release 1.1 is not run for the grade.

The partition is closed when its setup slack in the flow, with the kit's
cell library from which its views are written, is at least zero, so that
its view's minimum period on ``clk_smp`` is at most 6.25 ns; the top is
then timed against that view (design review S160-2). Both cell library
revisions are timed flat on the final layouts: the kit's and the one that
the sign-off command reads.

14.5  Targets and results
-------------------------

The grade's targets are those of the 136 MHz grade at its clocks. The
figures below come from the whole sign-off runs of
``signoff/rdc_pair_s160.toml`` and ``signoff/holbeach_rdc_s160.toml``
(run 32) and the own checks on the same layouts (run 32), unless another
run is named.

=====================================  =================  ==========================  ==========================
Target                                 Limit              ``rdc_pair``                ``holbeach_rdc``
=====================================  =================  ==========================  ==========================
Setup, slow corner, 5% OCV             slack >= 0         +0.158 ns                   +0.051 ns
Hold, fast / slow, func                slack >= 0         +0.097 / +0.327 ns          +0.119 / +0.280 ns
Hold, fast / slow, shift               slack >= 0         +0.121 / +0.350 ns          +0.119 / +0.280 ns
Hold, fast / slow, capture             slack >= 0         +0.097 / +0.327 ns          +0.119 / +0.280 ns
Flat setup / hold, kit's library       slack >= 0         flat                        +0.247 / +0.097 ns
Flat setup / hold, sign-off library    slack >= 0         flat                        +0.500 / +0.100 ns
Recovery / removal, flat               slack >= 0         flat                        +0.434 / +0.261 ns
Skew, worst domain                     0.7 ns             flat                        0.455 ns
Insertion, sample / ring / fmt         4.6 / 4.6 / 2.7    flat                        2.352 / 2.148 / 1.353 ns
Static IR drop                         1.5% per level     0.115%                      0.61%
Utilization, partition (start 58%)     band 55 to 61%     60.1% placed, 62.3% final   n/a
Plain top channels                     40 um              n/a                         39.84 um
DRC, LVS, antennas                     clean              clean                       clean
Cells after synthesis                  33,000 / 20,000    17,422                      7,576
Throughput                             1,000 words        n/a                         1,000 per 1,000 cycles
Listed runs, RTL / netlists            every run          16 of 16 / 24 of 24         20 of 20 / 24 of 24
Coverage, lines / branches             90%                96.1% / 95.2%               97.2% / 95.9%
Mutants, all / control                 85% / 70%          30 of 30 / 20 of 20         28 of 30 / 19 of 20
Deliberate faults                      every fault        4 of 4                      9 of 9
Power at 160 MHz, workload             figure             40.6 mW                     189.0 mW
=====================================  =================  ==========================  ==========================

---------------------------------------------------
15  Spare cells and STATUS[3], grade s160
---------------------------------------------------

15.1  Spare groups
------------------

From release 1.4 the 160 MHz grade's base layers carry spare cells, so
that a function change after tape-out can be made in metal alone. The
136 MHz grade's layouts are release 1.1's and carry none. The groups are
added by the layout flow, not by the RTL, in a stage of their own after
the floorplan and before scan insertion (``flow/rdc_pair/spares.tcl``,
``flow/holbeach_rdc/spares.tcl``). Each group holds the cells below, in
two rows about its grid point, placed and fixed before global placement.

==============================  =====  ======================  =============
Cell                            Count  Kit cell                Inputs tied
==============================  =====  ======================  =============
NAND2                           2      ``sg13g2_nand2_1``      4
NOR2                            2      ``sg13g2_nor2_1``       4
Inverter                        2      ``sg13g2_inv_1``        2
AND2                            1      ``sg13g2_and2_1``       2
OR2                             1      ``sg13g2_or2_1``        2
MUX2                            1      ``sg13g2_mux2_1``       3
XOR2                            1      ``sg13g2_xor2_1``       2
A21OI                           1      ``sg13g2_a21oi_1``      3
O21AI                           1      ``sg13g2_o21ai_1``      3
Reset scan flop                 1      ``sg13g2_sdfrbpq_1``    1 (D)
Tie-low cell                    4      ``sg13g2_tielo``        none
==============================  =====  ======================  =============

A group is 53.28 um of row, 201.4 um2. Its cells are named
``spare_GG_KIND`` (``spare_07_nand2_1``). Every gate input and the flop's
D are held low by the group's own tie cells, eight inputs a tie cell at
most (the kit's fanout limit), and never straight from a rail. The spare
gates are marked don't-touch, so that no repair resizes or removes them.
The flop belongs to a real domain of its region: its clock is that
domain's clock net, which the tree builder then buffers with the rest,
its reset the net that the domain's flops take, and the scan stitching
puts it on that domain's chain. The reset-domain report, scan shift and
the constraint checks therefore see no exception. The spare flops are the
only registers that the RTL lacks. No logic or equivalence item of the
sign-off flagged a spare cell in the base's or the change's runs (36 and
38), so the configurations list none (design review SP-2).

=================  ======  ====================================  ==================================
Level              Groups  Placement                             Flop domains
=================  ======  ====================================  ==================================
``rdc_pair``       16      2 columns by 8 rows over the core,    ``clk_smp`` and ``clk_ring`` in
                           187.44 um by 188.53 um apart          turn, as on a chessboard
``holbeach_rdc``   8       one in the middle of each pair        the pair's ``clk_smp`` k in a
                           block's logic channel, four down      channel, ``clk_fmt`` and
                           the east strip                        ``clk_ring`` in turn in the strip
=================  ======  ====================================  ==================================

Every point of the partition's core lies within 135 um of a group, and
every point of the top's logic area (the east strip and the four logic
channels, which hold all of its own logic but port buffers) within
360 um, the half length of a logic channel. The floorplan check holds
the placed design to the count of groups per level, their contents, the
fixed placement, every spare input on a tie cell of its group, and that
reach (190 um in the partition, 360 um at the top), and fails on a
placement with a group missing, a cell taken out, a cell loose and an
input off its tie cell (``make check-floorplan-spares-bad``).

15.2  Area
----------

The partition's start utilization of 58% is that of the synthesized logic
(58.7% with every flop at its scan twin's size, run 36). The spare area is
reported beside it by the floorplan check:

==============================  ==============  ================
Item                            ``rdc_pair``    ``holbeach_rdc``
==============================  ==============  ================
Groups                          16              8
Spare area                      3,222 um2       1,611 um2
Share                           0.57% of core   0.6% of its cells
Placed utilization (55 to 61%)  60.7%           n/a
Widest plain channel (40 um)    n/a             39.84 um
==============================  ==============  ================

The placed partition is 0.6 points above release 1.3's 60.1%, within its
band. The top's groups lie in its logic channels and strip, so the plain
channels keep their width.

15.3  STATUS[3] as a metal-only change
--------------------------------------

The first function change after the base is STATUS[3] of each track,
commit pending (Interface Specification, section 9.1). In the RTL it is
one line of the station's read mux, which gives the track's existing
request register as bit 3 of STATUS; no register is added. The RTL and
testbench changes are patches, ``eco/status_rtl.patch`` and
``eco/status_tb.patch``, which make applies to a copy
(``make status-source GRADE=s160``); the checkout's RTL, testbench and
the scripts that build the base stay as released.

The change is a stage of its own, ``flow/rdc_pair/status_eco.tcl``, on the
partition's last repair stage's database, and is the grade's last stage:
nothing repairs after it (design review SP-3). It finds the reply
register ``u_station.ring_out[3]``, the two request registers, the address,
slot and read registers and the header bit of ``ring_in`` by query, and
builds

  ring_out[3] <= old | no header & slot 2 & own read & addr = 0x15 or 0x35 & commit[addr[5]]

from 14 spare cells of the two groups nearest the reply register, at most
200 um away, in two levels: a MUX2 for the track's request, NOR2, NAND2,
OR2, AND2 and an inverter for the address and slot decode, and an OR2 into
the register's D. Every net that the cells read stays within the kit's
fanout limit of 8: where ``addr_q[5]`` already drives 8 loads, as in the
release 1.6 base, the MUX2's select takes the inverter copy of it with the
fewest loads and its two inputs swap, and the stage stops if no copy has
room or any net it touches ends over the limit
(``make status-eco-fanout-bad``). The tie cells that the used inputs leave stay in place.
Only the changed nets are routed again, on Metal2 to Metal4 (Metal1 holds
the cells' pins), with the router's rule and antenna checks clean; a
metal-only change cannot add a diode or a buffer, so an antenna or timing
miss stops the stage. Cells, their places, filler cells and the clock tree
are kept, and the stage stops if any cell changed. Where no spare cell of
a kind lies within reach it stops with that message
(``make status-eco-bad``). The block carries no metal fill, which is left
to the chip, and the filler cells are base layers (SP-4).

The top is not changed. Its base layout is signed off again with the
changed partition's views, and its GDS is merged again with the changed
partition's. The change has its own sign-off configurations,
``signoff/rdc_pair_s160_status.toml`` and
``signoff/holbeach_rdc_s160_status.toml``, with the grade's locked limits,
the patched RTL and its synthesis for ``rtl`` and ``equiv``, the patched
bench, and a frozen table whose start is the base's signed-off final
layout. The grade's hand-off views are written from the change's layouts.

------------------------------------
16  Power of the 136 MHz grade
------------------------------------

16.1  Run and method
--------------------

The figures of this section come from the power check of the release
sign-off runs of ``signoff/rdc_pair_eco.toml`` (commit 6e79af4) and
``signoff/holbeach_rdc_eco.toml`` (commit af1f3c0) in run 38, on the
capture ECO's final layouts ``build/rdc_pair/capture/rdc_pair.def`` and
``build/holbeach_rdc/capture/holbeach_rdc.def``. The sign-off command
takes the activity of the workload run (``test=workload,seed=1``,
77.0 us) on the final netlist with extracted parasitics, in ``func`` mode
at the typical corner (1.20 V, 25 C). The activity comes from a run
without cell delays, so glitch power is left out. At the top each
partition counts with the 34.37 mW of its own run.

``flow/common/power_units.py`` reads the check's power per instance
(``instances.tsv``), its ``report.json`` and the final DEF, and writes the
tables of this section, also as ``runs/power/136_rdc_pair.csv`` and
``runs/power/136_holbeach_rdc.csv`` (``make power-units`` with
``flow/common/power.mk``). Every instance is given to one unit by these
rules:

* Registers and macros go by their instance name, so
  ``u_trk0.u_asperity.y_line[3][5]$_DFF_PN0_`` belongs to the asperity
  detector.
* The clock network is traced from each clock port through buffers,
  inverters, delay cells and the clock pins of clock gates, and every cell
  reached belongs to the clock tree.
* Every other cell goes to the unit that owns most of the registers in its
  fan-out cone, which ends at the first registers, macros, clock cells and
  ports. Ties go to the unit listed first. Where the fan-out cone holds no
  register, the fan-in cone decides in the same way, and a cell whose
  cones reach only ports and macro pins is a feed-through.

A register's clock-pin power is taken as the internal power that the run
gives a register of the same cell and clock root whose output never
toggled (the median of those registers). Each clock buffer's power is
shared equally among the clock sinks below it, which gives a unit's share
of the clock tree.

The units add up to the total of ``instances.tsv``, and that total to the
report's internal, switching and leakage power, within 0.0005 mW, or the
script stops with an error (``make power-units-bad`` cuts
``instances.tsv`` short and passes only when the script fails). The traced
clock tree draws the report's clock-network power at both levels (5.450
and 6.566 mW) and the registers its sequential power (23.777 and
13.628 mW), each to 0.001 mW. In the partition, 13,068 of the 13,136 logic
cells whose names hold a unit's path fall to that unit by connectivity,
and the other 68 draw 0.056 mW.

16.2  Power by class
--------------------

The power of each level by class, as the sign-off report gives it, is
listed below. At the top the internal, switching and leakage figures hold
the top's own cells and the SRAMs, and the macro figure holds the four
partitions (137.47 mW) and the SRAMs (0.36 mW).

=============  ===============  ======  ===================  ======
Class          ``rdc_pair`` mW   Share  ``holbeach_rdc`` mW   Share
=============  ===============  ======  ===================  ======
Total                   34.367  100.0%              161.797  100.0%
Internal                25.621   74.6%               17.383   10.7%
Switching                8.742   25.4%                6.942    4.3%
Leakage                  0.004    0.0%                0.005    0.0%
Clock network            5.450   15.9%                6.566    4.1%
Sequential              23.777   69.2%               13.628    8.4%
Combinational            5.139   15.0%                3.773    2.3%
Macros                   0.000    0.0%              137.830   85.2%
=============  ===============  ======  ===================  ======

The workload's energy is 2,646 nJ in the partition and 12,459 nJ at the
top, that is 252.6 pJ and 1,189 pJ per 7.35 ns sample cycle. The top's own
logic, its total less the partitions and the SRAMs, draws 23.97 mW.

16.3  Partition by unit
-----------------------

The partition's power by unit is listed below. Clock pins is the estimated
clock-pin power of the unit's registers, a part of the unit's power, and
the next column gives its share of it. Clock tree is the unit's share of
the clock tree, which the clock tree row holds. Sample and mark is each
track's sample register and sample counter, and word outputs holds the
partition's word registers and its quiesce synchronizer. The filler cells
make up the other row.

=================  ======  =========  =====  ======  =============  =======  =============
Unit                Cells  Registers     mW   Share  Clock pins mW  Of unit  Clock tree mW
=================  ======  =========  =====  ======  =============  =======  =============
FIR                 3,416        280   3.44   10.0%           1.63      47%           0.51
Interpolator        2,934        328   4.10   11.9%           1.88      46%           0.59
Timing loop         2,147        296   2.55    7.4%           1.70      67%           0.55
Gain loop           1,500        114   1.45    4.2%           0.66      46%           0.21
Viterbi             1,081        184   1.96    5.7%           1.07      55%           0.32
Asperity detector   4,520      1,140  11.61   33.8%           6.62      57%           1.93
Packer                640        180   1.22    3.5%           1.02      84%           0.32
Sample and mark       258         80   0.54    1.6%           0.44      81%           0.14
Ring station        1,369        254   0.27    0.8%           0.27     100%           0.11
Loaders               862        236   1.38    4.0%           1.38     100%           0.58
Word outputs          323         71   0.39    1.1%           0.38      97%           0.19
Clock tree            882          0   5.45   15.9%            n/a      n/a            n/a
Other              24,642          0   0.00    0.0%            n/a      n/a            n/a
Total              44,574      3,163  34.37  100.0%          17.03      50%           5.45
=================  ======  =========  =====  ======  =============  =======  =============

16.4  Top by unit
-----------------

The top's power by unit is listed below in the columns of section 16.3,
with each unit's share of the own logic (23.97 mW) added. The feed-through
cells are the buffers and delay cells that carry the samples from the west
edge to the partitions and the ring between the partitions, the SRAMs' tie
cells and the diodes at the partition pins.

==================  ======  =========  ======  ======  =========  =============  =======  =============
Unit                 Cells  Registers      mW   Share  Own logic  Clock pins mW  Of unit  Clock tree mW
==================  ======  =========  ======  ======  =========  =============  =======  =============
Buffer write sides   3,957        712    3.68    2.3%      15.4%           3.44      93%           1.96
Buffer read sides    2,363        808    3.95    2.4%      16.5%           3.85      97%           2.67
Formatter port       2,229        406    2.61    1.6%      10.9%           2.11      81%           0.64
Bus ranks            1,328        288    5.57    3.4%      23.2%           1.64      29%           0.70
Ring controller        905        125    0.13    0.1%       0.6%           0.13     100%           0.08
Stop controller      1,001        128    0.76    0.5%       3.2%           0.70      92%           0.22
Reset controller       147         68    0.39    0.2%       1.6%           0.38      97%           0.18
Clock tree             481          0    6.57    4.1%      27.4%            n/a      n/a            n/a
Feed-through         2,626          0    0.30    0.2%       1.3%            n/a      n/a            n/a
Other               40,285          0    0.00    0.0%       0.0%            n/a      n/a            n/a
SRAMs                    8          0    0.36    0.2%        n/a            n/a      n/a           0.05
Partitions               4          0  137.47   85.0%        n/a            n/a      n/a           0.08
Total               55,334      2,535  161.80  100.0%        n/a          12.25      n/a           6.57
==================  ======  =========  ======  ======  =========  =============  =======  =============

16.5  Cell types
----------------

The power by cell type is listed below. Clock buffers and inverters are
the cells that the clock trace reached, port buffers are buffers on a
port's net, and buffers are the other non-inverting buffers.

===========================  ==================  =====  ======================  ======
Cell type                    ``rdc_pair`` cells     mW  ``holbeach_rdc`` cells      mW
===========================  ==================  =====  ======================  ======
Scan flip-flops                           3,163  23.78                   2,535   13.63
Clock gates                                   2   0.01                       0    0.00
Clock buffers and inverters                 880   5.44                     481    6.57
Logic                                    14,017   4.84                   4,777    0.32
Buffers                                   1,500   0.28                   3,449    2.68
Delay cells                                 267   0.02                   1,160    0.63
Port buffers                                101   0.01                     148    0.14
Ties, diodes and fillers                 24,644   0.00                  42,772    0.00
SRAMs                                         0   0.00                       8    0.36
Partitions                                    0   0.00                       4  137.47
===========================  ==================  =====  ======================  ======

The fifteen cell masters that draw the most power at each level, without
their ``sg13g2_`` prefix, are these:

====  =============  =====  =====  ===================================  =====  =====
Rank  ``rdc_pair``   Cells     mW  ``holbeach_rdc``                     Cells     mW
====  =============  =====  =====  ===================================  =====  =====
   1  ``sdfrbpq_1``  3,145  23.63  ``sdfrbpq_1``                        2,426  13.04
   2  ``inv_2``        597   2.24  ``buf_2``                              602   2.63
   3  ``inv_4``        147   1.55  ``buf_4``                              505   2.15
   4  ``a22oi_1``    2,930   1.09  ``buf_16``                              71   2.04
   5  ``inv_1``      3,287   0.85  ``buf_1``                            2,841   1.32
   6  ``o21ai_1``    1,626   0.62  ``buf_8``                               59   1.24
   7  ``buf_4``         75   0.55  ``sdfrbpq_2``                          109   0.59
   8  ``xnor2_1``      730   0.44  ``dlygate4sd3_1``                      902   0.52
   9  ``inv_8``         34   0.42  ``RM_IHPSG13_2P_256x32_c2_bm_bist``      8   0.36
  10  ``buf_16``        12   0.32  ``inv_1``                            1,343   0.12
  11  ``buf_1``      1,312   0.31  ``dlygate4sd2_1``                      140   0.07
  12  ``a21oi_1``      892   0.29  ``dlygate4sd1_1``                      118   0.05
  13  ``nor2_1``       965   0.25  ``a22oi_1``                          1,087   0.03
  14  ``nand2_1``    1,161   0.25  ``inv_2``                               32   0.02
  15  ``nand2b_1``     431   0.25  ``nor2b_1``                            116   0.02
====  =============  =====  =====  ===================================  =====  =====

The cells that the layout flow adds are known by the names it gives them.
Their power, beside that of the registers and the synthesized logic, is
listed below.

========================  ==================  =====  ======================  =====
Origin                    ``rdc_pair`` cells     mW  ``holbeach_rdc`` cells     mW
========================  ==================  =====  ======================  =====
Registers                              3,163  23.78                   2,535  13.63
Synthesized logic                     13,313   4.67                   6,264   0.23
Clock tree                               880   5.44                     481   6.57
Port buffers                             107   0.02                     400   0.45
Planned repeaters                          0   0.00                     342   1.26
Repair buffers and gates               2,199   0.46                   3,138   1.45
Hold and capture delay                   270   0.00                   1,423   0.39
Diodes, fillers and taps              24,642   0.00                  40,739   0.00
SRAMs and partitions                       0   0.00                      12   0.36
========================  ==================  =====  ======================  =====

16.6  Clock network
-------------------

The clock tree of each clock port is listed below. Sink pins is the
switching power of the sinks' clock-pin capacitance from the Liberty at
the port's full rate, a part of the switching column.

================  ============  =====  =========  ======  ===========  ============  ============  ========
Level             Clock         Cells  Registers  Leaves  Internal mW  Switching mW  Sink pins mW  Total mW
================  ============  =====  =========  ======  ===========  ============  ============  ========
``rdc_pair``      ``clk_ring``     48        254      33         0.05          0.06          0.03      0.11
``rdc_pair``      ``clk_smp``     834      2,909     662         1.30          4.04          1.67      5.34
``holbeach_rdc``  ``clk_fmt``     268      1,632     232         1.83          2.41          0.92      4.25
``holbeach_rdc``  ``clk_ring``     31        127      19         0.04          0.05          0.01      0.09
``holbeach_rdc``  ``clk_smp0``     46        194      30         0.24          0.33          0.12      0.57
``holbeach_rdc``  ``clk_smp1``     48        194      30         0.26          0.31          0.12      0.57
``holbeach_rdc``  ``clk_smp2``     43        194      28         0.20          0.31          0.12      0.51
``holbeach_rdc``  ``clk_smp3``     45        194      30         0.23          0.34          0.12      0.58
================  ============  =====  =========  ======  ===========  ============  ============  ========

A leaf of the partition's sample tree drives 4.4 sinks on average, against
the 8 that the kit allows. A leaf of the top's ``clk_fmt`` tree drives 7.1
(the SRAMs' ``B_CLK`` pins included), and 48 of those leaves, in the SRAM
read subtrees, are ``sg13g2_buf_16`` cells driving five or six capture
registers each.

16.7  Reading of the tables
---------------------------

Registers dominate both levels. In the partition they draw 23.78 mW
(69%), of which 17.03 mW (50%) is their clock pins. A ``sg13g2_sdfrbpq_1``
on a sample clock whose output never toggled draws 5.82 uW (median of 706
registers), 42.8 fJ a cycle, which is twice the 21 fJ of the rise and fall
clock energy in the cell's Liberty tables. Registers that hold their
value, such as the ring station's, the loaders' and the settings copies in
the units, draw almost nothing but that. The clock tree adds 5.45 mW
(16%), and the logic of all units 5.1 mW (15%). The asperity detector is a
third of the partition (11.61 mW). Its residual line alone draws 9.43 mW
(27%), because each of its 992 registers is clocked and takes a new value
on every sample. Repair cells draw 0.46 mW and the hold and capture delay
cells 0.002 mW, and leakage is 4 uW.

At the top the partitions are 85% of the power. Of the own logic's
23.97 mW, the registers' clock pins take 12.25 mW (51%) and the clock tree
6.57 mW (27%), 4.25 mW of it on ``clk_fmt``. The 256 capture registers
take 1.59 mW of the tree, as each SRAM's read subtree carries them on
size-16 leaves. The write-data bus ranks with their repeaters and port
buffers draw 5.57 mW (23%), because the workload drives new random data
onto the bus on every cycle and both ranks take it. Each buffer's write
and capture registers and the formatter's skid entries are clocked on
every cycle but hold a new word only about one cycle in 16.

16.8  Measures of the low-power grade
-------------------------------------

The register groups that the measures act on are listed below. Own logic
is the logic whose fan-out cone holds registers of the group alone, in the
partition mainly hold multiplexers and at the top mainly repair buffers,
and clock tree is the group's share of the tree as in section 16.3.

===========================  ================  =========  ====  =============  ============  =============
Register group               Level             Registers    mW  Clock pins mW  Own logic mW  Clock tree mW
===========================  ================  =========  ====  =============  ============  =============
Asperity residual line       ``rdc_pair``            992  9.43           5.76          0.76           1.66
Asperity decision line       ``rdc_pair``             66  0.62           0.38          0.05           0.12
Held settings, station       ``rdc_pair``            136  0.15           0.15          0.00           0.05
Active settings, loaders     ``rdc_pair``            136  0.79           0.79          0.00           0.32
Active settings, units       ``rdc_pair``            136  0.80           0.79          0.00           0.25
Status and mark words        ``rdc_pair``            250  1.12           1.11          0.00           0.41
Word and mark counters       ``rdc_pair``             52  0.29           0.28          0.00           0.09
Stop timers                  ``holbeach_rdc``         48  0.26           0.25          0.01           0.08
Discard counts               ``holbeach_rdc``         68  0.24           0.24          0.01           0.08
Skid buffer                  ``holbeach_rdc``        280  1.44           1.43          0.26           0.44
SRAM write data and address  ``holbeach_rdc``        320  1.64           1.62          0.11           0.96
SRAM read capture            ``holbeach_rdc``        256  1.35           1.33          0.00           1.59
Bus ranks                    ``holbeach_rdc``        288  2.83           1.64          2.31           0.70
Pointer synchronizers        ``holbeach_rdc``        288  1.29           1.28          0.00           0.64
===========================  ================  =========  ====  =============  ============  =============

Each measure's share and expected saving are given below. A clock gate
(``sg13g2_slgcp_1``) that drives eight registers and is open one cycle in
62 draws 2.5 uW at 7.35 ns and 0.5 uW at 40 ns, and one open a cycle in 16
draws 3.3 uW, from the kit's typical Liberty as the timer's power report
gives it for one such gate. A gated group is taken to keep one gate per 8
registers, and its clock tree share is taken to fall with its sink count.
The data power of a gated register is counted as kept, since its D pin
still sees every new input. The savings are estimates from the tables, to
be judged on the grade's placed and clock-tree databases.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 46

   * - Measure
     - Level
     - Share, mW
     - Saving, mW
     - Reasoning
   * - 1, residual line as a gated circular buffer
     - ``rdc_pair``
     - 11.85
     - 6.9
     - Each entry is clocked one sample in 62, which saves 61/62 of the line's 5.76 mW of clock pins, its 0.76 mW of hold multiplexers and 7/8 of its 1.66 mW of tree, as 124 gates take the place of 992 sinks. Less 124 gates (0.31 mW) and two 8-bit 62-to-1 read multiplexers per track, about 2,000 gates counted at the partition's mean of 0.35 uW a logic cell (0.7 mW).
   * - 1, decision line
     - ``rdc_pair``
     - 0.78
     - 0 to 0.2
     - A gate for one bit costs 2.5 uW against the 5.8 uW clock pin that it saves, so gating its 66 bits one by one gains at most 0.2 mW before the read multiplexers of its four taps.
   * - 1b, registers that hold their value
     - ``rdc_pair``
     - 4.27
     - 3.9
     - Settings, status and mark words change only at a load or a mark, and the counters once a word. Gated, they save their 3.10 mW of clock pins and 7/8 of their 1.12 mW of tree, less 90 gates (0.17 mW, 26 of them on ``clk_ring``).
   * - 2, clock network
     - ``rdc_pair``
     - 5.45
     - 0.3
     - Leaves of 8 sinks in place of 4.4 remove about 300 of the 662 leaf inverters, each with 0.75 uW of internal power and 1.1 uW of input load (0.56 mW). About half of that is left once measures 1 and 1b have taken some 1,400 sinks from the tree.
   * - 3, cell sizes
     - ``rdc_pair``
     - 5.13
     - 0.15
     - The synthesized logic draws 4.67 mW and the repair cells 0.46 mW. 1,881 of the 2,199 repair cells are of size 1 already, so recovery can only remove some, worth at most their 0.08 mW of internal power. The 160 MHz grade, sized for 6.25 ns, draws 253.8 pJ per sample cycle (section 14.5) against 252.6 pJ here, so area mapping is counted at 0.1 mW.
   * - 1b, stop timers and discard counts
     - ``holbeach_rdc``
     - 0.68
     - 0.6
     - They change only during a stop. Gated, they save their clock pins and 7/8 of their tree, less 20 gates.
   * - 1b, SRAM write registers and skid entries
     - ``holbeach_rdc``
     - 4.84
     - 3.8
     - Eight tracks give a word every 16 samples, 0.51 words per ``clk_fmt`` cycle, so each buffer's write registers and each of the eight skid entries take a word one cycle in 16. Gated, they save 15/16 of their 3.05 mW of clock pins and 7/8 of their 1.40 mW of tree, less 80 gates (0.26 mW). Their own logic, mostly repair buffers on the data path, is counted as kept.
   * - 1b, SRAM read capture
     - ``holbeach_rdc``
     - 2.94
     - 2.5
     - The capture registers load the SRAM output on every cycle but hold a read only one cycle in 16. Gated in fours per SRAM, they save 15/16 of their 1.33 mW of clock pins and 7/8 of their 1.59 mW read subtrees, less 32 gates (0.11 mW). The gate sits in the read subtree, whose skew to ``B_CLK`` must stay within 0.3 ns (section 10.1).
   * - 2, clock network
     - ``holbeach_rdc``
     - 6.57
     - 0.2
     - The 71 ``sg13g2_buf_16`` cells draw 2.04 mW. As ``sg13g2_buf_8`` cells they would draw 8 uW less internal power each and present half the input load (0.7 mW), but 48 of them are the read subtrees' leaves that the capture gating reshapes, which leaves 0.2 mW.
   * - 3, cell sizes
     - ``holbeach_rdc``
     - 1.68
     - 0.1
     - The repair cells draw 1.45 mW and the synthesized logic 0.23 mW. 2,733 of the 3,138 repair cells are of size 1, and their internal power is 0.21 mW, of which recovery can remove a part.

In the partition the measures act on 23.8 mW of the 34.37 mW (the
partition's register groups above, the clock tree, the synthesized logic
and the repair cells, each cell counted once). They are expected to save
about 11 mW, which would bring the partition to about 23 mW against its
goal of 30.9 mW. Measure 1 alone is expected to save 6.9 mW, twice the
goal's 3.47 mW.

At the top the measures act on 13.2 mW of the 23.97 mW of own logic,
each cell counted once. These are the gated groups' registers (4.93 mW)
and their own logic (0.39 mW), the clock tree (6.57 mW), and the other
repair cells and synthesized logic (1.32 mW). The goal of at most 22.8 mW
asks for 1.17 mW. The expected saving is about 7.2 mW, 6.9 mW of it from
measure 1b, which would bring the own logic to about 16.7 mW. Without the
read capture gating, whose gate changes the read subtree, measure 2 keeps
its 0.7 mW and the expectation is 5.2 mW. No measure acts on the bus ranks (5.57 mW, 23% of the own
logic), since both ranks must take the bus on every cycle, nor on the
pointer synchronizers, which run on every cycle as well.

------------------------------------------
17  Low-power grade lp
------------------------------------------

17.1  Purpose and what is kept
------------------------------

The low-power grade ``lp`` is the 136 MHz block re-implemented for a lower
sign-off power, as the base for new 136 MHz designs. Its clocks, ports,
registers' behaviour at every port, outline, partition size and
placements, macro places, pin sides and order, modes, corners, margins and
the closure rules of section 14.4 are those of the 136 MHz grade, and it
carries the spare groups of section 15. STATUS[3] reads 0, as in the
136 MHz grade. ``GRADE=lp`` builds it in ``build/lp``, and
``signoff/rdc_pair_lp.toml`` and ``signoff/holbeach_rdc_lp.toml`` sign it
off against the locked limits ``rdc_pair_lp.limits.toml`` and
``holbeach_rdc_lp.limits.toml``, whose power goals are 30.9 mW for the
partition and 146.7 mW for the top. The top's goal is four partitions at
30.9 mW, the SRAMs' 0.36 mW and at most 22.8 mW of the top's own logic
(design review LP-4).

The grade's RTL is its own. A file in ``rtl/lp`` takes the place of the
released file of the same name, and the grade's design files
(``designs/rdc_pair_lp.json``, ``designs/holbeach_rdc_lp.json``) and its
synthesis name them. The released grades' RTL, netlists and layouts are
unchanged, and the locked testbench runs unchanged on the grade.

===============================  ============================================
Grade file                       Change from the released file
===============================  ============================================
``rtl/lp/rdc_asperity.sv``       residual and decision lines as gated
                                 circular buffers, ``scan_en`` input
``rtl/lp/rdc_track.sv``          ``scan_en`` passed to the asperity detector
``rtl/lp/rdc_pair.sv``           ``scan_en`` passed to both tracks
``rtl/lp/rdc_buffer_rd.sv``      capture register behind a clock gate,
                                 ``scan_en`` input
``rtl/lp/rdc_buffer.sv``         ``scan_en`` passed to the read side
``rtl/lp/holbeach_rdc.sv``       ``scan_en`` passed to the eight buffers
===============================  ============================================

17.2  Asperity lines
--------------------

In the released detector the residual line (62 entries of 8 bits) and the
decision line (33 bits) shift on every valid sample, and each of their
registers is clocked and takes a new value on every sample (section 16.7).
In the grade the residual line is split into a head line of 30 entries and
a tail line of 32 entries, each written at its own pointer. The entry at
a pointer holds that line's oldest value and is read in the cycle that
overwrites it. The head line's oldest gain output is the one 30 samples
back, which the window sum adds and the tail line takes in, and the tail
line's oldest is the one 62 samples back, which the sum drops. Each head
entry also holds the decision of its sample, so the decision 15 samples
back is read 15 entries after the head pointer. The newest decision and
the three that left the head line are kept in plain registers, since a
gate of one bit costs more than the clock pin it saves.

Each of the 62 entries has a clock gate of its own (``rdc_clock_gate``,
``sg13g2_slgcp_1``) that opens when the entry is written, so one entry of
each line is clocked per valid sample, and the entries have no hold
multiplexer. The gates' test enable is ``scan_en``, so scan shift clocks
every entry. The window sum, the flags and every output equal the
released detector's on every cycle from reset: ``make lp-asperity-proof``
proves it on the two modules, and the locked testbench runs on the grade.

17.3  SRAM read capture
-----------------------

Each buffer's 32-bit capture register takes the SRAM's read data with no
logic in front of it. In the released read side it is clocked on every
``clk_fmt`` cycle, although the SRAM's output changes only after a read.
In the grade it sits behind a clock gate that opens in the cycle in which
read data arrives, one cycle after ``ram_read``, so that it loads the same
words at the same edges. It differs from the released register only from
a reset until the first read after it, when it holds 0 and the released
register copies the SRAM's output; the formatter port takes the capture
output only two edges after a grant, which always starts a read, so no
port sees that difference. ``make lp-capture-proof`` proves the read side
equal to the released one for an SRAM whose output changes only after a
read, which the kit's model and datasheet give. In the layout, each SRAM
read subtree (section 10.1) takes the gate's clock pin in place of the 32
registers, and the gated net gets a tree of its own. The gate and that
tree put the registers about 0.6 ns after their SRAM's ``B_CLK``, so
``B_CLK`` is delayed by five to seven buffer stages until it arrives with
them, which keeps the read path's skew that of one small tree and the
``clk_fmt`` domain's flat skew within its limit.

17.4  Clock trees
-----------------

Both levels build their trees without the size-16 buffers and inverters,
which drew twice the internal power of size 8 in the 136 MHz grade, and
hold the clock-pin slew to 130 ps in the flow. Leaves keep at most 8
sinks, the kit's fan-out limit, and the skew bound of 0.3 ns per level,
the port-register bound, the read subtrees and the partition's clock-pin
alignment are those of the 136 MHz grade (design review LP-1, LP-2).

17.5  Results
-------------

The grade's sign-off figures, with the release bars, beside the 136 MHz
grade's, are listed below (runs 42 and 43).

==================================  ===================  ===================
Figure                              136 MHz grade        Low-power grade
==================================  ===================  ===================
Power, partition                    34.37 mW             26.74 mW
Power, top with its partitions      161.80 mW            129.95 mW
Top's own logic                     23.97 mW             22.65 mW
Partition energy per sample cycle   252.6 pJ             196.5 pJ
Setup, slow corner, pair / top      +1.332 / +1.044 ns   +1.096 / +0.402 ns
Hold, fast corner, pair / top       +0.099 / +0.034 ns   +0.080 / +0.131 ns
View minimum period, ``clk_smp``    6.167 ns             6.597 ns
Cells after synthesis, pair / top   17,427 / 7,552       16,504 / 7,570
Placed utilization, partition       60.0%                60.5%
==================================  ===================  ===================

The asperity detector fell from 11.61 to 4.88 mW and the partition's
clock tree from 5.45 to 4.62 mW; the other units are within 0.05 mW of
the 136 MHz grade's. The partition's view is slower than the 136 MHz
grade's by the read multiplexers of the asperity lines, which still
leave 0.75 ns of the 7.35 ns period.

17.6  What was not built
------------------------


Section 16.8 names further measures whose expected savings the goals did
not need: gating of the partition's held settings, status words and
counters (3.9 mW), of the top's SRAM write registers, skid entries, stop
timers and discard counts (4.4 mW), larger clock leaves, and the cell
size measures, that is synthesis for area and a power-recovery stage after
routing (0.25 mW at both levels together). They are not part of this
grade. Synthesis for area gave the same partition netlist as the default
mapping in a trial, and the recovery stage, with the rules of design
review LP-3 and LP-5, was not written.
