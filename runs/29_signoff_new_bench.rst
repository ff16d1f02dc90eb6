.. ------------------------------------------------------------
.. 29_signoff_new_bench.rst   sign-off of release 1.1 with the new testbench
.. ------------------------------------------------------------

=================================================================
Run 29: sign-off of the ECO configurations with the new testbench
=================================================================

The layouts, constraints and configurations are those of release 1.1
(run 22). The testbench is that of commit c3464f9, which takes its clock
periods from plusargs (run 25) and a converter offset (run 26), each with
the old value as default. Each level ran once, whole, without
``--record``, so that the record check compares every main figure with the
rows of run 22: ``signoff run signoff/rdc_pair_eco.toml -j 8`` at commit
e2f3c7e, then ``signoff run signoff/holbeach_rdc_eco.toml -j 8`` at commit
eab18c7. Neither commit changed the testbench, RTL, constraints or
configurations after c3464f9. An earlier partition run with the
testbench of commits 39b29c0 and 5fba295 also passed, and the top's run
that followed it was stopped when the testbench changed again.

1 Verdicts
==========

::

    SIGNOFF PASS rdc_pair_eco: 31 passed; not applicable: macros, rebuilt, levels
    SIGNOFF PASS holbeach_rdc_eco: 33 passed; not applicable: rebuilt

The bench check now reads the periods that the runs applied::

    clock/clk_smp   period_ns is 7.35; the runs applied 7.35 ns
    clock/clk_ring  period_ns is 40; the runs applied 40.0 ns
    clock/clk_fmt   period_ns is 7.518; the runs applied 7.518 ns

``record`` passed 16 of 16 items at each level. Of the 101 figures of the
partition's report and the 129 of the top's, every one equals run 22's
except ``rtl_simulation_s``, the wall time of the RTL runs (21.1 to 24.4 s
and 21.3 to 19.1 s). The testbench change therefore moved no figure, and
nothing was recorded.

2 Figures
=========

The main figures of both runs are listed below.

==================================  =====================  =====================
Figure                              rdc_pair               holbeach_rdc
==================================  =====================  =====================
Setup slack, slow corner            +1.332 ns              +1.044 ns
Hold slack, fast corner, func       +0.099 ns              +0.111 ns
Hold slack, fast corner, shift      +0.100 ns              +0.034 ns
Listed runs, RTL                    16 of 16               20 of 20
Gate-level runs                     24 of 24               24 of 24
Coverage, lines and branches        96.1%, 95.2%           97.2%, 95.9%
Mutants, all and control            30/30, 20/20           28/30, 19/20
Deliberate faults                   4 of 4                 9 of 9
Formatter port throughput           1,000 words per 1,000  1,000 words per 1,000
Power                               34.37 mW               161.80 mW
==================================  =====================  =====================

The top's mutant check again lists mutants 10, 16 and 99 as survivors.
Run 28 proves the three equivalent on their units, which the check does
not read.

3 Not run
=========

The own checks were not run again, since the layouts and parasitics are
those of run 22 and the own checks read no testbench. ``make signoff``
was not run from a fresh clone for release 1.2, because its layout stages
are those of run 24.
