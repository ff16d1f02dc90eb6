.. ------------------------------------------------------------
.. 05_flat_shift_hold.rst   flat shift-mode hold across levels
.. ------------------------------------------------------------

=========================================
Run 05: flat timing and partition clocks
=========================================

The flat timing check (``make own-checks``) linked the top's final netlist
with the four partitions' netlists and their parasitics, on the layouts of
run 04. Functional timing passed at both corners, but shift mode missed
hold at 157 endpoints.

1 Failing paths
===============

The worst path ran inside ``u_pair0`` from ``u_trk0_loader.pending_q``
(clk_smp0) to ``u_station.u_loader_sync.stage_q[0][4]`` (clk_ring). In
shift mode one test clock drives every clock port, so these crossings are
timed on the skew between the partition's two clock pins, which the top
sets and which neither level's own sign-off can see. The top's clk_ring
tree reached the partitions up to 0.5 ns after their clk_smp trees.

2 Fix
=====

After the trees are built, the top's clock stage delays the earlier of each
partition's two clock pins by buffers until both arrive within half a
stage (commit a0b05bb). ``u_pair0`` took four stages and ``u_pair1`` three.

The table gives the flat hold slack before and after, in ns.

=====================  =====================  ==============
Mode and corner        Before (run 04)        After
=====================  =====================  ==============
shift, slow            -0.098 (7 endpoints)   +0.239
shift, fast            -0.136 (157)           +0.016
func, fast             +0.102                 +0.108
=====================  =====================  ==============

Recovery and removal passed on all 15,155 reset pins (removal +0.315 ns at
the fast corner), the reset-domain report passed, and every domain met
skew (at most 0.49 ns) and insertion (clk_fmt 1.35 ns against 2.7 ns).

The flat check restates the partition's own clk_ring to clk_smp crossing
bound, since the top's constraints have no such path, and its parasitics
come from its own extraction with the flow's IHP rules where the sign-off
parasitics are older than the layouts.
