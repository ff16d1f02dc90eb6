.. ------------------------------------------------------------
.. 45_status_fanout.rst   STATUS[3] change within the fanout limit
.. ------------------------------------------------------------

===========================================================================
Run 45: the STATUS[3] change on release 1.6's base, within the fanout limit
===========================================================================

1 Fault
=======

In run 44 the STATUS[3] change's partition failed one sign-off item::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_station.addr_q[5]$_DFFE_PN0P_/Q 9 (at most 8)

The new base's synthesis and repair left ``u_station.addr_q[5]`` with 8
loads (read from ``build/s160/rdc_pair/7_eco.odb``)::

    u_station._0743_/B  rebuffer588/A  u_station.own_write_q/SCD  u_station._0555_/A
    u_station._0735_/B1  rebuffer2746/A  rebuffer2812/A  rebuffer589/A

and the change's MUX2 took the register's output as its select, the
ninth load. A metal-only change cannot add a buffer.

2 Mend
======

The change's stage (``flow/rdc_pair/status_eco.tcl``, commit 3f4ef8c)
counts the loads of the select's source. Where it is at the limit, the
select takes the inverter copy of the address bit with the fewest loads
and the MUX2's two data inputs swap, so that the mux still gives the
request of track ``addr[5]``. After the edits it stops if any net that it
touched drives more than 8 loads. On the base::

    status eco: u_station.addr_q\[5\] drives 8 loads, so the select takes its inverted copy net2746 (rebuffer2746, 1 loads) and the mux inputs swap
    status eco: 14 spare cells used, 35 nets to route again, no cell added, moved or resized
    check: router rule violations           0
    check: antenna violations               0
    status eco: before setup 0.062 ns (func_slow), hold 0.053 ns (func_fast); reply register D setup 11.776, hold 0.152 ns
    status eco: after  setup 0.062 ns (func_slow), hold 0.053 ns (func_fast); reply register D setup 11.619, hold 0.214 ns

The same 14 spare cells of groups 07 and 09 are used as in run 44. The
bad inputs (``make status-eco-fanout-bad GRADE=s160``) run the stage with
fanout limits of 1 and 2 and see it stop::

    Error: status_eco.tcl, 178 status eco: u_station.addr_q\[5\] drives 8 loads and no inverted copy of it has fewer than 1, so the select cannot be connected
    Error: status_eco.tcl, 290 status eco: net _0510_ drives 4 loads after the change, over the limit of 2

``make status-eco-bad GRADE=s160`` (no spare cell within 10 um) still
stops as before::

    Error: status_eco.tcl, 279 status eco: no spare sg13g2_mux2_1 within 10 um of u_station.ring_out\[3\]$_DFF_PN0_, so the change cannot be made in metal

3 Sign-off
==========

Figures were recorded first with ``--only ... --record``, then the whole
run was made with ``--release``, one at a time.

==============================  ========  ==============================  =========  =========  ===========
Configuration                   Commit    Verdict                         Setup      Hold       Power
==============================  ========  ==============================  =========  =========  ===========
``rdc_pair_s160_status``        5c7509e   SIGNOFF PASS, 31 passed         +0.160     +0.097     40.19 mW
``holbeach_rdc_s160_status``    5a1ad6b   SIGNOFF PASS, 33 passed         +0.352     +0.026     187.22 mW
==============================  ========  ==============================  =========  =========  ===========

From the partition's whole run::

    PASS  frozen       7 of 7 items passed, 97 s
    PASS  equiv        5 of 5 items passed, 99 s
    PASS  electrical   28 of 28 items passed, 329 s
    PASS  mutants      2 of 2 items passed, 1301 s
            note: survivor 91 (control): .../s160/status/src/rtl/pair/rdc_config_loader.sv:186: u_trk1_loader.gate_enable inverted in '~gate_enable', in the logic of u_trk1_loader.done_seen_q
    PASS  faults       4 of 4 items passed, 996 s
    SIGNOFF PASS rdc_pair_s160_status: 31 passed; not applicable: macros, rebuilt, levels

and the top's::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       9 of 9 items passed, 1742 s
    SIGNOFF PASS holbeach_rdc_s160_status: 33 passed; not applicable: rebuilt

The partition's worst fanout is now 8 of 8, at a clock buffer
(``clkbuf_0_u_station__0009_``). Equivalence held for 3,203 of 3,203
registers against the patched synthesis; ``gatesim`` passed 24 of 24
(12 runs, each on the synthesized and the final netlist) at each level;
coverage 96.3% and 95.3% at the partition, 97.2% and 96.0% at the top;
mutants 30 of 30 and 19 of 20 at the partition, 28 of 30 and 19 of 20 at
the top; IR drop 0.106% and 0.54%. Frozen: the partition kept ports,
pins, pin order, outline, placement, base layers and clock tree (7 of
7), the top its ports, netlist, clock tree and logic (4 of 4). The
record runs took 16 and 8 minutes, the whole runs 38 and 57 minutes,
with ten jobs each.

4 Own checks
============

On the change's layouts, with the sign-off runs' parasitics (the top's
from its record run), in ns:

=====================================  ==============================
Check                                  160 MHz with STATUS[3]
=====================================  ==============================
Flat setup / hold, kit's library       +0.143 / +0.091
Flat setup / hold, sign-off's library  +0.392 / +0.117
Recovery / removal, flat               +0.357 / +0.297
Worst skew, flat                       0.403 (``clk_ring``, slow)
Insertion, smp / ring / fmt            2.564 / 2.659 / 1.366
Hierarchy hold, shift ports            pass, pass
Reset domains                          15,419 registers, 6 synchronizers
Scan shift, pair / top                 pass (5 chains, 3,219 flops) /
                                       pass (6 chains, 15,419 flops)
Four-state reset run (patched RTL)     pass
Strict antenna deck, pair / top        172.7 / 199.8
Hand-off views and their check         PASS: 426 pins, 411 ports, largest
                                       difference 0.019 setup, 0.013 hold
=====================================  ==============================

The base's worst skew was 0.392 ns and its ``clk_ring`` insertion
2.646 ns (run 44); the 35 rerouted nets lie beside the station's
``clk_ring`` tree, whose extraction changed with them. That cause was
read from the figures, not traced net by net.

5 Pass-through of the last repair stage
=======================================

``make eco-pass-through`` ran the last repair stage of each level again
on its own output with the settings of release 1.6 (run 44 added slew
repair at the low-power top and a hold margin of 0.12 ns at the 160 MHz
top). At both levels of both grades nothing was repaired and every
output file was written unchanged, the constraints but for the
registers that the port delays take as reference::

    eco pass-through rdc_pair: PASS  nothing repaired; .def .v .pg.v .func.sdc .shift.sdc .capture.sdc written unchanged, ... (0 func lines name another)
    eco pass-through holbeach_rdc: PASS  nothing repaired; ... (726 func lines name another)      low-power
    eco pass-through holbeach_rdc: PASS  nothing repaired; ... (754 func lines name another)      160 MHz

6 What stays open
=================

- The partitions' control mutant survivor (``done_seen_q``) has no test.
- The 136 MHz top's setup margin of +0.176 ns at ``afe_sample3[3]``:
  the path was read (README, open points) but the partition view's
  0.55 ns hold arc at that pin was not traced to its cause.
- The listed runs take 46 s (53 to 62 s with ``status_commit``) against
  the bench check's 40 s guide.
- ``make signoff`` was not run whole from a fresh clone for release 1.6
  or 1.7.
