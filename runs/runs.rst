.. ------------------------------------------------------------
.. runs.rst   table of layout and sign-off runs
.. ------------------------------------------------------------

==========
Runs
==========

Each run below decided something, and its record in this folder gives the
report lines, the cause and the fix. Slack is in ns at the slow corner for
setup and the fast corner for hold, from the sign-off command where a
sign-off check ran and from the flow's own estimate otherwise (marked e).
Overflow is the last global route's, in tracks. Area is the die.

=====  ========  ============  ==============  =========  =====  ========  ========  ====  ===========
Run    Commit    Level         Stage reached   WNS        TNS    Hold      Overflow  DRC   Area (mm2)
=====  ========  ============  ==============  =========  =====  ========  ========  ====  ===========
01     de2eb95   rdc_pair      synthesis       +0.04 e    0      n/a       n/a       n/a   n/a
02     3c76fff   rdc_pair      placement       +1.398 e   0      +0.282 e  n/a       n/a   0.623
02     3c76fff   holbeach_rdc  placement       +1.433 e   0      -0.660 e  n/a       n/a   4.326
03     158185c   rdc_pair      sign-off part   +1.283     0      +0.075    0         0     0.623
03     158185c   holbeach_rdc  sign-off part   +0.271     0      +0.115    2         n/a   4.326
04     f88fc73   rdc_pair      sign-off        +1.394     0      +0.085    0         0     0.586
04     94f2cad   holbeach_rdc  sign-off        +0.719     0      +0.115    186       0     4.129
05     a0b05bb   flat          flat timing     +0.892     0      +0.016    n/a       n/a   n/a
06     29fe07e   holbeach_rdc  sign-off part   +0.021     0      +0.111    174       n/a   4.129
06     e8a672f   holbeach_rdc  sign-off part   +0.750     0      +0.105    174       n/a   4.129
07     4ad876c   rdc_pair      sign-off PASS   +1.394     0      +0.085    0         0     0.586
07     4bb2f1c   holbeach_rdc  sign-off PASS   +0.750     0      +0.105    174       0     4.129
07     4bb2f1c   flat          flat timing     +0.650     0      +0.026    n/a       n/a   n/a
08     e5f2c4f   both          release PASS    as run 07  0      as 07     174       0     as 07
09     f77f56e   bench         stop_restart    n/a        n/a    n/a       n/a       n/a   n/a
10     63db585   both          strict antenna  n/a        n/a    n/a       n/a       0     n/a
11     63db585   holbeach_rdc  routed          +0.492 e   0      +0.258 e  0         0     4.129
12     6dc3772   both          mutants         n/a        n/a    n/a       n/a       n/a   n/a
13     590235d   flat          hold, views     n/a        n/a    +0.213    n/a       n/a   n/a
14     25d0317   both          faults          n/a        n/a    n/a       n/a       n/a   n/a
15     993078b   rdc_pair      sign-off OPEN   +1.394     0      +0.085    0         0     0.586
15     9ea37f6   holbeach_rdc  sign-off FAIL   +0.527     0      +0.012    0         0     4.129
15     9ea37f6   flat          flat timing     +0.336     0      +0.094    n/a       n/a   n/a
16     86c9c38   both          release OPEN    as run 15  0      as 15     0         0     as 15
17     717aae2   bench         channel runs    n/a        n/a    n/a       n/a       n/a   n/a
18     717aae2   rdc_pair      sign-off FAIL   +1.368     0      +0.085    0         0     0.592
18     7bfb537   rdc_pair      sign-off PASS   +1.436     0      +0.087    0         0     0.586
18     7bfb537   holbeach_rdc  sign-off PASS   +1.044     0      +0.034    0         0     4.129
18     7bfb537   flat          flat timing     +0.923     0      +0.094    n/a       n/a   n/a
19     4e7eaf4   both          release PASS    as run 18  0      as 18     0         0     as 18
20     a5ea828   both          release PASS    as run 18  0      as 18     0         0     as 18
21     7bcb903   flat          capture, 1.0    +15.011    0      -0.240    n/a       n/a   n/a
21     5ac900f   rdc_pair      capture ECO     +1.183 e   0      +0.047 e  n/a       0     0.586
21     5ac900f   holbeach_rdc  capture ECO     +0.892 e   0      +0.042 e  n/a       0     4.129
22     4002ea3   rdc_pair      sign-off PASS   +1.332     0      +0.099    0         0     0.586
22     4002ea3   holbeach_rdc  sign-off PASS   +1.044     0      +0.034    0         0     4.129
22     4002ea3   flat          flat timing     +0.923     0      +0.040    n/a       n/a   n/a
23     65442aa   both          release PASS    as run 22  0      as 22     0         0     as 22
24     343cc9a   both          release PASS    as run 22  0      as 22     0         0     as 22
25     6c84b7b   bench         6.25 ns runs    n/a        n/a    n/a       n/a       n/a   n/a
26     dc1ee58   bench         offset runs     n/a        n/a    n/a       n/a       n/a   n/a
27     3b1cae3   rdc_pair      study 6.25 ns   +0.150     0      n/a       n/a       n/a   0.586
27     3b1cae3   holbeach_rdc  study 6.25 ns   +0.104     0      n/a       n/a       n/a   4.129
27     3b1cae3   flat          study 6.25 ns   +0.207     0      n/a       n/a       n/a   n/a
28     db385f9   top RTL       mutant proofs   n/a        n/a    n/a       n/a       n/a   n/a
29     e2f3c7e   rdc_pair      sign-off PASS   +1.332     0      +0.099    0         0     0.586
29     eab18c7   holbeach_rdc  sign-off PASS   +1.044     0      +0.034    0         0     4.129
30     896d872   both          release PASS    as run 29  0      as 29     0         0     as 29
31     a15aad3   s160 pair     routed, 2 runs  +0.006 e   0      +0.063 e  0         0     0.586
31     a15aad3   s160 top      routed, 3 runs  +0.001 e   0      +0.015 e  0         0     4.129
32     3fc4b11   s160 pair     sign-off PASS   +0.158     0      +0.097    0         0     0.586
32     27c605a   s160 top      sign-off PASS   +0.051     0      +0.119    0         0     4.129
32     382c20a   s160 flat     flat timing     +0.247     0      +0.097    n/a       n/a   n/a
33     929d26d   136 both      fresh rebuild   as run 29  0      as 29     0         0     as 29
34     7d47ab5   s160 clone    pair rtl FAIL   +0.158     0      +0.097    0         0     0.586
34     0384d5f   s160 both     release PASS    as run 32  0      as 32     0         0     as 32
35     e7b2e75   s160 clones   pair rtl PASS   n/a        n/a    n/a       n/a       n/a   n/a
36     4ff2772   s160 pair     release PASS    +0.233     0      +0.100    1         0     0.586
36     046edde   s160 top      release PASS    +0.086     0      +0.014    49        0     4.129
36     046edde   s160 flat     flat timing     +0.162     0      +0.074    n/a       n/a   n/a
37     ab4f95d   s160 pair     STATUS[3]       +0.052 e   0      +0.039 e  n/a       0     0.586
38     c012b13   s160 pair     release PASS    +0.233     0      +0.099    n/a       0     0.586
38     32ec373   s160 top      release PASS    +0.086     0      +0.014    n/a       0     4.129
38     6e79af4   136 pair      release PASS    as run 29  0      as 29     0         0     as 29
38     af1f3c0   136 top       release PASS    as run 29  0      as 29     0         0     as 29
39     890b4fd   136 clones    lock FAIL only  +1.332     0      +0.099    0         0     0.586
39     890b4fd   s160 clones   lock FAIL only  +0.233     0      +0.099    1         0     0.586
40     53d229e   s160 pair     release PASS    +0.233     0      +0.099    n/a       0     0.586
40     804242e   s160 top      release PASS    +0.086     0      +0.014    n/a       0     4.129
41     53d229e   s160 pair     7_eco retimed   +0.052 e   0      +0.039 e  n/a       n/a   0.586
42     0ebdba3   lp pair       routed          +0.753 e   0      +0.046 e  2         0     0.586
42     0ebdba3   lp top        routed          +0.255 e   0      +0.098 e  11        0     4.129
43     a1c8310   lp pair       release PASS    +1.096     0      +0.080    2         0     0.586
43     d7b1eed   lp top        release PASS    +0.310     0      +0.113    11        0     4.129
43     d7b1eed   lp flat       clocks FAIL     n/a        n/a    n/a       n/a       n/a   n/a
43     0c4c0cb   lp top        release PASS    +0.405     0      +0.098    11        0     4.129
43     0c4c0cb   lp flat       flat FAIL       +0.379     0      -0.009    n/a       n/a   n/a
43     9f42100   lp top        release PASS    +0.402     0      +0.131    11        0     4.129
43     9f42100   lp flat       flat timing     +0.365     0      +0.051    n/a       n/a   n/a
44     59da471   rdc_pair      floorplan FAIL  n/a        n/a    n/a       n/a       n/a   0.586
44     2fb1c57   rdc_pair      release PASS    +1.162     0      +0.075    0         0     0.586
44     e805068   holbeach_rdc  release PASS    +0.176     0      +0.071    0         0     4.129
44     e805068   flat          flat timing     +0.084     0      +0.040    n/a       n/a   n/a
44     ca0f5c7   lp pair       release PASS    +1.146     0      +0.086    0         0     0.586
44     3a22b2c   lp top        release FAIL    +0.604     0      +0.146    0         0     4.129
44     5a9e2ea   lp top        release PASS    +0.604     0      +0.145    0         0     4.129
44     5a9e2ea   lp flat       flat timing     +0.466     0      +0.050    n/a       n/a   n/a
44     3a22b2c   s160 pair     release PASS    +0.160     0      +0.097    0         0     0.586
44     596137d   s160 top      record FAIL     +0.423     0      -0.035    0         n/a   4.129
44     a459006   s160 top      release PASS    +0.352     0      +0.027    0         0     4.129
44     a459006   s160 flat     flat timing     +0.143     0      +0.091    n/a       n/a   n/a
44     596137d   status pair   release FAIL    +0.160     0      +0.097    0         0     0.586
45     3f4ef8c   status pair   status stage    +0.062 e   0      +0.053 e  n/a       0     0.586
45     5c7509e   status pair   release PASS    +0.160     0      +0.097    0         0     0.586
45     5a1ad6b   status top    release PASS    +0.352     0      +0.026    0         0     4.129
45     5a1ad6b   status flat   flat timing     +0.143     0      +0.091    n/a       n/a   n/a
=====  ========  ============  ==============  =========  =====  ========  ========  ====  ===========

Run 05 gives flat hold in shift mode after the fix; before it, flat shift
hold was -0.136 ns at 157 endpoints. Runs 09, 12 and 14 concern the
testbench and the deliberate faults, and run 13 the hold at the partition
pins (flat, fast corner). The top's sign-off of run 15 failed only on its
``levels`` item, which read a first partition report that said FAIL before
the open items were complete, and its other open items all follow from
``stop_restart`` seed 32 (run 09). Run 17 measured the test channel by
interpolator phase before and after the change of the interpolator's taps,
which removed the errors of seed 32. The first partition run of run 18
failed only on its die-area goal, since the floorplan still sized the
outline from the larger netlist. Run 21 timed scan capture, which release
1.0 did not, on its layouts (the flat row gives capture setup at the slow
corner and hold at the fast one), found that the shift paths of runs 05 and
18 between two clock trees were capture paths, and ran the capture ECO at
both levels (flow estimates, marked e). Run 22 signed off the ECO at both
levels; its flat row gives functional setup and capture hold. Run 23
passed the release bars with both ECO configurations, and run 24 rebuilt
release 1.1 from a fresh clone of its commit. Run 25 made the testbench
take its clock periods from plusargs and ran every listed run at 6.25 ns
sample clocks, and run 26 measured the channel at converter offsets of up
to 4 codes. Run 27 timed release 1.1's layouts at 6.25 ns sample clocks,
slow corner, with the kit's cell library (the sign-off command's library
reads +0.265, +0.138 and +0.450 ns). Run 28 proved the top's three
surviving mutants equivalent. Run 29 signed off both ECO configurations
with the new testbench, with every figure equal to run 22's, and run 30
passed the release bars with them. Run 31 laid out the 160 MHz grade (``s160``) at both levels, in two
tries at the partition and three at the top (flow figures with the kit's
library, after the last repair stage), and run 32 signed it off whole at
both levels and ran the own checks on it with both cell library
revisions; its flat row gives functional setup and capture hold. Run 33
ran ``make signoff`` for the 136 MHz grade from a fresh clone with the
scripts of release 1.3. Run 34 ran it for the 160 MHz grade from a fresh
clone, where the partition's sign-off failed only its ``rtl`` check, and
passed the release bars on both levels of the grade in the working
checkout. Run 35 found the cause of that failure in the environment (``TERM``
unset) with the check alone in fresh clones at two paths. Run 36 laid out
the grade's base again with spare groups and passed the release bars at
both levels (its flat row with the kit's library), run 37 made STATUS[3]
as a metal-only change of the partition on them (flow figures with the
kit's library, no cell changed), and run 38 signed the change off with
the release bars at both levels and rebuilt the 136 MHz grade.
Run 39 ran ``make signoff`` for both grades from fresh clones of release
1.4, whose sign-off runs failed only the ``lock`` item (and the tops'
``levels``, which reads it) because the lock gained the low-power grade's
limits after the tag; every final DEF was byte for byte the working
checkout's. Run 40 mended the STATUS[3] bench and passed the release bars
with both of the change's configurations again, and run 41 found why the
last repair stage's closing figure was kinder than its database read
afresh (the stage's figure with the fix, flow estimate). Run 42 laid out
the low-power grade (``lp``) at both levels (flow figures after the last
repair stage), and run 43 signed it off with the release bars at both
levels, ran its own checks (the flat row with the kit's library) and
rebuilt it from a fresh clone.
Run 44 mended the LOAD registers across a pair reset in every grade, laid
out every level of the three grades again and signed them off with the
release bars; the STATUS[3] change on the new 160 MHz base failed the
fanout limit at its partition, and its top was not run.
Run 45 made the STATUS[3] change on that base again with its select on
an inverter copy of the address bit, signed both of its levels off with
the release bars, ran its own checks (the flat row with the kit's
library), built and checked the grade's hand-off views, and ran the last
repair stage of the low-power and 160 MHz grades again on its own output.
