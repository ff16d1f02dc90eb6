.. ------------------------------------------------------------
.. 08_release_rebuild.rst   make signoff from a clean checkout
.. ------------------------------------------------------------

=========================================
Run 08: release run from a clean checkout
=========================================

``make signoff`` was run once in a fresh clone of commit e5f2c4f with an
empty build folder. It synthesized, placed, routed and streamed both
levels, ran the sign-off command on each and then the project's own
checks.

1 Results
=========

The final DEF of each level came out byte for byte equal to the layout of
run 07, so the figures of run 07 stand. The table gives each step of the
run.

======================  =======  ======  =============================================
Step                    Verdict  Time    Last line
======================  =======  ======  =============================================
build-rdc_pair          PASS     82 s
signoff-rdc_pair        PASS     875 s   SIGNOFF PASS rdc_pair: 28 passed
build-holbeach_rdc      PASS     100 s
signoff-holbeach_rdc    PASS     1163 s  SIGNOFF PASS holbeach_rdc: 31 passed
scan-shift              PASS     11 s    6 chains, 15,155 flops, 10 reset sources
xreset                  PASS     0 s     control outputs known after reset
floorplan               PASS     0 s     22 passed, 0 failed at the top
own-checks              PASS     550 s   reset domains, flat timing, flat clocks
======================  =======  ======  =============================================

This time ``record`` was compared rather than written, and it passed at
both levels against ``runs/signoff.csv``.
