.. ------------------------------------------------------------
.. 33_release_rebuild_136.rst   the 136 MHz grade from a fresh clone
.. ------------------------------------------------------------

=====================================================================
Run 33: the 136 MHz grade rebuilt from a fresh clone of release 1.3
=====================================================================

Release 1.3 changed the functional constraints (the sample period from
``GRADE``), the layout scripts (the 160 MHz grade's branches), ``make
signoff`` and the own checks, and the lock now holds the testbench and the
grade's limits. This run shows that the default build is still the
136 MHz grade as released. ``make signoff`` ran once in a fresh clone of
commit 929d26d, whose design, constraint, flow and configuration files
are those of the release commit, with an empty build folder, beside the
locked files. It passed all 16 steps in 101 minutes::

    PASS  build-rdc_pair                57 s
    PASS  eco-rdc_pair                  21 s
    PASS  capture-rdc_pair              24 s
          capture eco: 254 delay cells added (...), none resized or removed, 19678 start cells kept in place
    PASS  signoff-rdc_pair_eco        1708 s
          SIGNOFF PASS rdc_pair_eco: 31 passed; not applicable: macros, rebuilt, levels
    PASS  build-holbeach_rdc            62 s
    PASS  eco-holbeach_rdc              29 s
    PASS  capture-holbeach_rdc          36 s
          capture eco: 61 delay cells added (...), none resized or removed, 14988 start cells kept in place
    PASS  signoff-holbeach_rdc_eco    2331 s
          SIGNOFF PASS holbeach_rdc_eco: 33 passed; not applicable: rebuilt
    PASS  scan-shift                     9 s
    PASS  xreset                         0 s
    PASS  floorplan                      1 s
    PASS  own-checks                   826 s
    PASS  capture-bad                  138 s
    PASS  antenna                      605 s
    PASS  handoff                        0 s
    PASS  views                        218 s
    signoff: 16 passed, 0 failed

1 Against release 1.1
=====================

All six final DEFs, ``final``, ``eco`` and ``capture`` of both levels,
came out byte for byte equal to copies taken from the working build
before any change of release 1.3, which are those of runs 22 and 24 (the
partition's final DEF has MD5 320fff15155eb106b9a0da8269b289e3). The partition's and the top's last repair stage found
nothing to repair, as released, and the capture ECO added the same 254
and 61 delay cells. The lock check passed at both levels with the new
lock, and the record check passed 16 of 16 at each level, so every main
figure lies within 2% of run 22's. The flow's settings for the default
grade are unchanged: its stages take the released branch of every script
(no capture mode in the clock tree, routing or repair stage, the tree
builder's own cell choice, the top's constraints read before its
scenes), which the equal DEFs of every stage show.

The 136 MHz grade's constraints, written back by the timer, are release
1.2's in all three modes at both levels (``make check-sdc-136``, run 31).

2 Own checks
============

The own checks ran with the scripts of commit 929d26d, whose hierarchy
hold check still compared slack with the port references in (it passed,
as in run 22); the corrected check of commit 382c20a passed on the same
layouts in the working build, with the views within 0.007 ns of flat
(run 32). The capture check failed on release 1.0's layouts as it must,
the strict antenna deck passed both levels, and the views check passed.
