==============================
Holbeach-RDC Design Review
==============================

--------------------
1  Review findings
--------------------

The plan was reviewed against the requirements before design work, in two
rounds. Three later findings, R3-1 to R3-3, came from failing runs after RTL
freeze, R4-1 to R4-3 from the testbench and channel work of release
1.2, S160-1 and S160-2 from the review of the plan for the 160 MHz
grade of release 1.3, SP-1 to SP-5 from the review of the plan for
the grade's spare cells and its metal-only change of release 1.4, SP-6
from the change's failing sign-off on release 1.6's base, and
LP-1 to LP-5 from the review of the plan for the low-power grade of
release 1.5; all are given in the same form. Each finding below was shown with a failing case. The fixes are part
of the Read Channel Specification (RCS) and the Interface Specification (IS),
whose sections are given. The last column names the testbench run or the
project check that covers each finding. For each major finding in the RTL it
also names the deliberate fault under ``tests/faults/`` that restores the
failing case. The sign-off's faults check plants each fault in a copy of the
project, and the run named above it must fail.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The sample clock runs free of the bit rate. At a 0.1% offset the phase
       must advance 0.001 sample per sample, which a 5-bit fraction truncates
       to zero. A saturating integer part of two samples is then reached after
       about 2,000 cycles, and from there every word slips one bit per 1,000.
     - major
     - The phase has 16 fraction bits and the top 5 select the interpolator
       phase. A phase reaching 2.0 wraps forward and skips one output, and
       the later stages advance on a valid bit (RCS 2.6, 10.6).
     - run ``dr1_offsets``, 0.1% and 1% over 50,000 bits per track against
       the written bits and the model

       Fault ``dr1_phase_five_bits.patch``
   * - DR-2
     - With a credit round trip of four or five cycles, a two-entry skid
       buffer returns two words every four cycles, about 500 per 1,000
       cycles against a target of 1,000.
     - major
     - The skid buffer and the credits number 8, above the round trip of 6
       cycles (RCS 5.3, 10.2).
     - run ``workload``, skid buffer full when ``fmt_ready`` rises, one
       transfer per edge, ``FIGURE fmt_words_per_kcycle``

       Fault ``dr2_two_credits.patch``
   * - DR-3
     - The residual was taken at the equalizer output, ahead of timing and
       gain. With the pattern ++-- at a half-sample offset and no asperity the
       mean residual is 70% of the signal and every bit is flagged.
     - major
     - The residual is the gain output less the target rebuilt from decisions
       j and j-2, and each flag is aligned with its bit (RCS 2.8).
     - run ``dr3_asperity``, half-sample phase without an asperity on
       tracks 0 to 3 and an injected asperity on tracks 4 to 7

       Fault ``dr3_residual_at_equalizer.patch``
   * - DR-4
     - A ring write reached ``clk_smp`` through a two-flop strobe and took
       effect at sample n+2 or n+3 depending on the clock phases. The loops
       carry state, so the model diverged on some seeds.
     - minor
     - Settings cross by a handshake into shadow registers and switch on a
       marked sample whose position is reported (RCS 2.10, IS 9). The mark
       replaces the word-boundary load of the first plan, see R2-3.
     - run ``dr4_live_config``, seeds 8, 9 and 10

       No fault, a minor finding
   * - DR-5
     - A buffer read empty one cycle after its last read was launched, so the read
       side was cleared with a word in the capture register and its credit
       never returned. After enough stops the port stalled for all tracks.
       The closed signal could also reach ``clk_fmt`` ahead of the final
       write pointer.
     - major
     - The write side reports closed exactly two ``clk_smp`` cycles after the
       later of ``quiesce_done`` and its last published pointer change, and
       publishes each pointer on the edge that writes its word to the SRAM.
       The drain ends only with both buffers empty against the final
       pointers and no read in flight, and a launched read is always
       delivered (RCS 4.2, 5.1).
     - run ``stop_restart``, ``fmt_ready`` high during the drains and the
       check that credits plus words held equal the skid depth

       Fault ``dr5_drain_read_in_flight.patch``
   * - DR-6
     - Settings were loaded once into ``clk_smp`` copies. A pair stop cleared
       them, no ring write followed, and the track ran on defaults while the
       ring read back the programmed values.
     - major
     - Each release of the pair reset is followed by a load of the held
       values, and the clock gate opens only after it (RCS 2.10, IS 9).
     - run ``dr6_restart_config``, including writes while parked

       Fault ``dr6_restart_on_defaults.patch``
   * - DR-7
     - ``test_mode`` forced only the synchronizer outputs. Each 1 shifted
       through the pair-reset flop on a ``clk_fmt`` chain cleared a
       16-stage ``clk_smp`` synchronizer and corrupted the ``clk_smp`` chain.
     - major
     - ``test_mode`` holds the raw input and the output of each synchronizer
       inactive (RCS 4.1).
     - scan shift run (``make scan-shift-top``), 1 and 0 through every
       pair-reset flop

       Fault ``dr7_sync_input_free.patch``, caught by run ``reset``,
       where ``rst_n`` is pulsed in test mode
   * - DR-8
     - ``rst_n``, the scan ports and ``afe_clk_stop`` had no budget, and CI
       fails on an unconstrained endpoint. ``afe_clk_stop`` must fall while
       ``clk_smp`` k is stopped, so it cannot be a ``clk_smp`` output.
     - major
     - ``afe_clk_stop`` is launched on ``clk_fmt``. It and ``rst_n`` are
       bounded by a maximum delay without a hold check, each with a written
       reason, and the scan ports get delays against the 40 ns shift clock
       (IS 2).
     - constraint check of the early sign-off and of the full sign-off

       No fault, not in the RTL
   * - DR-9
     - The unit estimates added up to 18,100 cells per partition against
       16,500, so the partition would start at 63.6% instead of 58%.
     - minor
     - The estimates now add up to 16,500. Measured counts replace them,
       ``FIR_TAPS`` brings the partition nearest 16,500 and the outline is
       solved from measured areas with scan flops (RCS 8.1, 11).
     - cell counts of the first synthesis
       (``runs/01_first_synthesis.rst``) and the floorplan check

       No fault, a minor finding
   * - DR-10
     - The regions added up to 2,485 um in a 2,480 um die, so ``u_pair0``
       reached the west edge with no room for the buffers of its 56 ports.
       The buffer column also left a 42 um plain gap, over the 40 um limit.
     - major
     - A 40 um west band holds the port buffers, the buffer column is the
       SRAM width plus a gap of at most 40 um, and the first outline is
       2,500 um by 1,560 um (RCS 8.1).
     - floorplan check, channels of at most 40 um and the west band

       No fault, not in the RTL
   * - DR-11
     - ``B_CLK`` to ``B_DOUT`` is 5.3 ns, 5.57 ns with 5% OCV, which leaves
       1.39 ns after setup and uncertainty rather than 2 ns. The 32 capture
       flops span 700 um and a fanout limit of 8 needs at least five leaf
       nets, so they cannot share one leaf with ``B_CLK``.
     - minor
     - The budget is given as 1.39 ns. The capture flops hang on one subtree
       with ``B_CLK``, with their skew held to 0.3 ns (RCS 8.5, 10.1).
     - sign-off slack on the ``B_DOUT`` paths and the capture subtrees

       No fault, a minor finding
   * - R2-1
     - With a phase range of one sample wrapping both ways, a backward wrap
       needs two outputs in one cycle. One bit is lost and the even and odd
       Viterbi detectors swap.
     - major
     - The phase covers [0, 2.0) and starts at 1.0. It wraps only forward,
       from 2.0, with one skipped output. Backward moves stop at 0
       (RCS 2.6, 10.6).
     - run ``r21_phase_steps``, phase held at 0 and forward wraps,
       bit-exact against the model, and run ``dr1_offsets``

       Fault ``r21_backward_wrap.patch``
   * - R2-2
     - The pair could be reported parked while words read before the stop
       were still in the port, so old words could leave after the formatter
       had seen the pair parked.
     - major
     - ``fmt_pair_parked`` rises only when the pair's last launched word has
       been accepted (``pair_words`` = 0 and no read in flight), and the pair
       restarts only from PARKED (RCS 4.2, IS 4).
     - run ``overflow``, no pair parked while the port holds its words

       Fault ``r22_parked_with_words.patch``
   * - R2-3
     - A recorded word index does not show where each stage changed. The
       stages switch at different points of the stream, and the Viterbi and
       asperity stages look ahead, so bits of earlier words depend on later
       samples.
     - minor
     - A load marks one input sample. The mark travels with the data and each
       stage switches on the marked item. The station reports the marked
       sample's index, the word holding the marked bit and its position
       (RCS 2.10, IS 8).
     - run ``dr4_live_config``, 48 marks with LOAD_SAMPLE, LOAD_WORD and
       LOAD_BIT

       No fault, a minor finding
   * - R2-4
     - A request withdrawn at once lets the pair reset end before the AFE has
       stopped the clock. The AFE then stops the clock of a running
       partition.
     - major
     - The AFE must respond within 56 ``clk_fmt`` cycles, and the block holds
       ``afe_clk_stop`` and the pair reset for at least 64 cycles from the
       reset step, even when the request is withdrawn (RCS 4.3, 10.9).
     - run ``stop_restart``, ``afe_clk_stop`` held for at least 64 cycles

       Fault ``r24_short_stop.patch``
   * - R3-1
     - Run ``stop_restart`` seed 32 failed with 30 errors in 11,824 bits on
       track 2. The Catmull-Rom taps are exact only at phase 0, and on the
       PR4 signal they err by 0.176 rms and up to 0.479 of the unit level at
       p = 16. Over channel seeds 121 to 240 the slicer deviation was 5.15
       rms at p = 16 against 3.00 at p = 0, and a few wrong slicer decisions
       (y = 14 against 32) pushed the timing loop off its alignment: 726
       errors, 2 bursts and 1 slip in 94.5 million bits.
     - major
     - Least-squares taps for the PR4 signal at each of the 32 phases, at the
       same scale, with the outer taps widened to 5 bits (RCS 2.3). The
       error at p = 16 is 0.104 rms. Found after RTL freeze from a failing
       run, and changed in the tap table only.
     - ``make channel-figures``, seeds 121 to 240: 0 errors, 3.60 rms at
       p = 16 (run 17). Every listed run, seed 32 with 0 errors in 11,392
       bits

       No fault, since the earlier taps remain a working design
   * - R3-2
     - The bound of 1 error in 1,000 bits was judged per epoch. An epoch cut
       short by a stop can hold fewer compared bits than one error event
       spans: seed 34 of ``stop_restart`` failed on one 3-bit event in 848
       compared bits.
     - minor
     - The bound is taken over all compared epochs of a track in a run
       (RCS 12.2). A track that loses lock after a restart still fails it.
     - case ``bound_track_dark.patch`` (``make bound-bad``): track 0 dark
       2,600 samples into each epoch after a restart fails with 3,680 of
       7,952 bits wrong (run 17)

       No fault, a minor finding
   * - R3-3
     - Scan capture was not timed. Run 18's flat shift timing reported the
       data pin of the first stage of ``u_pair1/u_station.u_loader_sync``
       at -0.040 ns without judging it: in a capture cycle the
       ``clk_smp`` to ``clk_ring`` crossings are paths of one clock. Timed
       in capture mode with the chip's 0.20 ns between clock ports, the
       layouts of release 1.0 miss hold at 474 endpoints, worst -0.240 ns,
       at the fast corner (run 21).
     - major
     - Capture constraints at both levels with the skew allowed between
       the clock ports (RCS 3.1, 3.2), and an ECO on the released
       layouts: 254 delay cells in the partition and 61 at the top,
       placement, clock tree and outline kept (release 1.1). The RTL is
       unchanged.
     - Capture mode in the sign-off of ``rdc_pair_eco`` and
       ``holbeach_rdc_eco`` and in the flat check (run 22);
       ``make check-flat-capture-bad`` fails on the layouts of release 1.0

       No fault, since the RTL is unchanged; the released layouts are the
       bad input
   * - R4-1
     - The testbench fixed its periods at 7.35, 7.518 and 40 ns and did not
       read the ``+period_ns`` that the sign-off command passes, so a
       design file with 6.25 ns sample clocks was still simulated at
       7.35 ns. With a 50 ns ring clock, ``reset`` seed 2 then failed
       with "pair 3 did not restart": a new stop parked the pair before
       the ring write that had withdrawn the old one returned (run 25).
     - minor
     - The periods are plusargs (``+period_ns``, ``+fmt_period_ns``,
       ``+ring_period_ns``) with the old values as defaults, and every
       wait, window and watchdog follows them. A restart is taken from
       the falling edge of ``afe_clk_stop``. No RTL change.
     - The bench check sees 6.25 ns applied, and every listed run passes
       at 6.25 ns on the RTL and on both levels' netlists (run 25, then
       ``make bench-clocks-pair`` and ``bench-clocks-top``); since
       release 1.3 the 160 MHz grade's configurations apply the period,
       in CI and at sign-off (run 32)

       Bad input: release 1.1's testbench failed the bench check on the
       sample clock (run 25, whose record keeps those targets)
   * - R4-2
     - The datasheet gave no converter offset. The interpolator rows sum
       to 64 at p = 0 and to 50 at p = 16, and nothing removes DC, so an
       offset reaches the slicer scaled by phase. At 4 codes, 44 of 1,920
       tracks over channel seeds 121 to 240 failed the bound of 1 error
       in 1,000 bits, one never locked, and 25 slips occurred at +4
       (run 26).
     - minor
     - The converter must hold its offset within plus or minus 2 codes,
       where every start acquires before decided bit 2,000 (RCS 12.2,
       integration notes 6.3). At 3 codes a start near a 1% bit-rate
       offset can lock later or slip. An offset loop or new taps would be
       a functional change of a later release.
     - ``make channel-figures CHANNEL_OFFSET=N`` at 0, 1, 2, 3 and 4
       codes of either sign (run 26)

       No fault, since the RTL is unchanged
   * - R4-3
     - Timed at 6.25 ns sample clocks, the released layouts read different
       setup slack with the two standard-cell libraries on the machine.
       The sign-off command reads the platform's Liberty (revision 0.1.3),
       the layout flow and the flat check the kit's (revision 0.1.4),
       whose pin capacitance ranges part launch and capture clocks
       further: 0.03 to 0.24 ns less setup slack at each level and flat
       (run 27). No endpoint fails with either at 6.25 ns.
     - minor
     - None in this release. The flat check keeps the kit's library, the
       lower of the two for setup, and the integration notes give both.
       Hold was not compared between the two libraries.
     - ``make study-160`` times each level and flat with both libraries
       at 7.35 and 6.25 ns (run 27); ``make study-160-bad`` fails on a
       missing SPEF

       No fault, a finding of the timing data
   * - S160-1
     - The plan's last repair stage set up only ``func`` and ``shift`` and
       judged hold at the fast corner, so a capture-mode miss like
       release 1.0's (-0.240 ns fast, -0.085 ns slow) or a slow-corner
       hold miss would pass through it to sign-off; and where the flow
       met capture hold, the capture ECO stage stopped with nothing below
       its margin and wrote no views, GDS or SPEF. In the grade's first
       top layout the stage opened on a slow-corner shift miss of
       -0.080 ns (run 31).
     - major
     - In the 160 MHz grade the clock tree, global route and last repair
       stage (7_eco) time ``func``, ``shift`` and ``capture``, the last
       at both corners in every mode; it repairs only what misses and
       passes the database through unchanged where nothing does. The
       grade's views and sign-off configurations read its outputs, and
       the capture ECO stage of release 1.1 is not run for the grade
       (RCS 14.4).
     - Slack in every mode at both corners in the sign-off of
       ``rdc_pair_s160`` and ``holbeach_rdc_s160`` (run 32);
       ``make eco-pass-through GRADE=s160`` runs the stage on its own
       output, which meets hold, and it repairs nothing and writes its
       DEF and netlists unchanged (run 31)

       Bad input: ``make eco-pass-through-bad`` with a hold margin the
       database does not meet; the stage repairs and the comparison fails
   * - S160-2
     - The partition view's minimum period is the period less the flow's
       slack with the kit's library (7.35 - 1.183 = 6.167 ns in release
       1.1), while sign-off reads the platform's, up to 0.24 ns kinder. A
       partition left at -0.10 ns in the flow could pass its own
       sign-off and still give the top a minimum period over 6.25 ns.
     - minor
     - The grade's partition is closed when its flow setup slack with the
       kit's library, from which its views are written, is at least zero,
       so that the view's minimum period is at most 6.25 ns; the top is
       timed against that view (RCS 14.4). Both libraries' figures are
       recorded.
     - The partition's flow closing report and the view's minimum period
       in the top's sign-off timing (runs 31 and 32); the flat check with
       both libraries (run 32)

       No fault, a closing rule of the flow
   * - SP-1
     - With a four-phase handshake, a second COMMIT written while the
       first one's acknowledge returns low could not raise the request,
       so STATUS[3] would read 0 while a load is owed. Refuted in its main
       case from the RTL: the request register is set by an accepted
       COMMIT and cleared on the freeze edge, and the clock side asks for
       a load only while no request is open. The merged, refused and
       stopped cases were undefined.
     - minor
     - STATUS[3] is an accepted COMMIT with no load started since; the
       merged, refused and stopped cases, reset and the first read after
       each reset are defined (IS 9.1).
     - Run ``status_commit`` of the patched bench (``eco/status_tb.patch``)
       on the patched RTL and the change's netlists at 6.25 ns: the bit
       against STATUS[1] around every load, a second COMMIT, a refused
       COMMIT, COMMITs during a stop and before the first load, a pair
       reset with the bit set, the first read after each reset (runs 37
       and 38)

       Bad inputs: the unpatched RTL and five changed stations fail it
   * - SP-2
     - A spare flop with D tied low is a constant output whose register
       has no partner in the RTL, and the used spares' tie cells drive
       nothing after the change, so the logic and equivalence checks
       could fail on the spare cells.
     - major
     - The configurations list the spare cells by name pattern for each
       logic item that flags them, with the reason; the spare flops are
       the only registers that the RTL lacks, and tie cells freed by the
       change stay (RCS 15.1). In the base's and the change's sign-off no
       item flagged them, so no entry is listed.
     - Sign-off of ``rdc_pair_s160`` and ``holbeach_rdc_s160`` on the base
       (run 36) and of the change's configurations on the changed
       netlist (run 38)

       No fault, a rule of the configurations
   * - SP-3
     - Started from the routed stage, the change would leave out the last
       repair stage's hold cells, fail the frozen comparison and bring
       back the capture hold misses; passed through the repair stage
       again, any miss would add cells and the change would no longer be
       metal-only.
     - major
     - The change reads the last repair stage's database, is the grade's
       last stage, and nothing repairs after it. The frozen start is the
       base's signed-off final layout, and the views and both change
       configurations read the change's output (RCS 15.3).
     - Sign-off of ``rdc_pair_s160_status`` with frozen ports, pins, pin
       order, outline, placement, base layers and clock tree, and no cell
       added, removed, moved or resized (runs 37 and 38)

       Bad input: ``make status-eco-bad``, no spare cell in reach; the
       stage stops
   * - SP-4
     - Metal fill kept on Metal1 to Metal4 would short new wires or break
       spacing in a metal change.
     - minor, not applicable
     - The block carries no metal fill, which is left to the chip; filler
       cells are base layers (RCS 15.3).
     - DRC of the change's GDS in the sign-off of
       ``rdc_pair_s160_status`` (run 38)

       No fault
   * - SP-5
     - A group of twelve gates, two flops and tie cells is about 250 um2,
       and some 20 groups on a 150 um grid take 1.6% to 1.9% of the
       partition's cells, about 1.1 points of utilization, which would put
       the placed partition (60.1% in release 1.3) over its band's 61%.
     - minor
     - One flop a group, domains in turn, and 16 groups on a grid of about
       190 um: 3,222 um2, 0.57% of the core; the top's 8 groups 1,611 um2.
       The start utilization of 58% stays that of the synthesized logic,
       with the spare area reported beside it (RCS 15.2).
     - The floorplan check on the base's placement: utilization 60.7% in
       the band, 16 and 8 groups, contents, fixing, ties and reach
       (run 36)

       Bad input: ``make check-floorplan-spares-bad`` fails each spare item
   * - SP-6
     - A metal-only change cannot buffer a net, so a change that reads a
       register already at the kit's fanout limit of 8 breaks the
       electrical rule. Release 1.6's base synthesis left
       ``u_station.addr_q[5]`` with 8 loads, and the MUX2's select made 9.
     - major
     - The stage counts the loads of each net it reads; at the limit the
       select takes an existing inverter copy of the address bit with room
       and the MUX2's inputs swap, and the stage stops if no copy has room
       or a touched net ends over the limit (RCS 15.3).
     - Sign-off ``electrical`` of ``rdc_pair_s160_status`` (run 45)

       Bad input: ``make status-eco-fanout-bad``, limits of 1 and 2; the
       stage stops for each
   * - LP-1
     - A partition tree built to the 0.7 ns skew limit on its own exceeds it
       flat once the top's branch is added, puts port registers up to
       0.35 ns off the mean arrival against the integration notes' 0.3 ns,
       and turns the top's shift hold at the sample inputs negative.
       ``clk_fmt`` has a 2.7 ns insertion limit, not 4.6 ns.
     - major
     - Each level keeps its own budgets: 0.3 ns of skew per level, port
       registers within 0.3 ns of the mean, the read subtrees and the
       partition's clock-pin alignment, ``clk_fmt`` within 2.7 ns. The
       tree saves only buffer sizes inside them (RCS 17.4).
     - Skew, insertion and flat hold in every mode on the grade's layouts
       (flat skew at most 0.577 ns at ``clk_smp2`` against 0.466 ns in the 136 MHz grade, the partition's own tree 0.097 ns, ``clk_fmt`` 0.394 ns and 2.076 ns of insertion, flat hold +0.051 ns in every mode once the top repairs hold to 0.12 ns, run 43)

       No fault
   * - LP-2
     - Both levels already cluster 8 sinks on a leaf, the kit's fan-out
       limit; halving a top leaf's drive takes its clock-pin slew from
       110 ps to about 220 ps against the 150 ps limit.
     - major
     - Leaves stay at 8 sinks, and the trees are built without size-16
       cells with a clock slew bound of 130 ps in the flow (RCS 17.4).
     - The sign-off electrical check at both levels and the flow's clock
       report (electrical 28 of 28 at each level; the partition's tree estimate 131.6 ps, 1.6 ps over the flow's bound, and 159.9 ps routed at the asperity entries, which stays open, run 43)

       No fault
   * - LP-3
     - Downsizing after routing halves a gate's area and doubles the
       strict deck's ratio on its net (worst 198.6 at the top, 190.0 in
       the partition), which the flow's own repair does not see.
     - major
     - No cell is downsized after routing in this grade: the recovery
       stage was not built, since measures 1 and 2 met the goals (RCS
       17.6). The strict deck ran on each closing layout of the grade.
     - Strict antenna deck on the grade's GDS at both levels
       (worst ratio 180.5 in the partition and 198.9 at the top, run 43)

       No fault
   * - LP-4
     - With every partition at 30.9 mW, a top goal of 145.6 mW holds only
       if the top's own logic falls from 23.96 to 21.64 mW, and 3 to 4 mW
       of it is the pass-through bus, which no measure reaches.
     - major
     - The top's goal is 146.7 mW: four partitions at 30.9 mW, the SRAMs'
       0.36 mW and at most 22.8 mW of own logic (RCS 17.1).
     - Sign-off power of ``holbeach_rdc_lp`` with the partitions at their
       own run, and the own logic from its per-instance power
       (129.95 mW at commit 9f42100, own logic 22.65 mW, run 43)

       No fault
   * - LP-5
     - Power recovery judged on functional setup would remove the SRAM
       inputs' hold cells, the top's capture delay cells, the ``clk_ring``
       delay stages and the alignment buffers, and the last repair stage
       would no longer pass its own output through unchanged.
     - minor
     - Recovery is a stage of its own before the last repair stage, on
       repair cells only; in this grade it was not built (RCS 17.6), and
       the last repair stage is unchanged.
     - The last repair stage run again on its own output at both levels
       (nothing repaired at either level, the top at its 0.12 ns hold margin, run 43)

       No fault

---------------------
2  Mutant survivors
---------------------

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic at each level. The draw follows the text of the RTL, so a
change to the testbench leaves it as it is. With the testbench of commit
d46593d the check left four survivors at the top and two in the partition.
The table below gives each survivor, the run that now kills it or the
reason it stands. The reasons assume ``test_mode`` at 0, as in functional
mode.

.. list-table::
   :header-rows: 1
   :widths: 8 14 5 25 48

   * - Mutant
     - Module
     - Line
     - Change
     - Result
   * - top 10
     - ``rdc_buffer_rd``
     - 68
     - ``wr_bin_q`` of ``u_buffer5`` loses its reset
     - Proved equivalent in run 28, on the read side with its reset
       synchronizer and the stop controller, ``test_mode`` at 0. The read
       side is reset by ``rst_fmt_n`` alone, which is released only by the
       second ``clk_fmt`` edge of its synchronizer. At every ``clk_fmt``
       edge in reset the flop loads ``wr_bin``, which is 0 because
       ``u_wr_ptr_sync`` is in reset. Before the first such edge the old
       value reaches only ``level`` and ``empty``, and every register they
       feed (``avail_q``, ``fill_q`` and the stop controller's state) is
       held in the same reset. On the read side alone the proof fails at
       ``empty``, which is combinational.
   * - top 16
     - ``rdc_sync``
     - 18
     - last stage of ``u_buffer4.u_rd.u_wr_ptr_sync`` loses its reset
     - Proved equivalent in run 28, on the read side with its reset
       synchronizer, ``test_mode`` at 0. The stage loads the first stage,
       which is in reset, at every ``clk_fmt`` edge in reset, and before
       the first edge its old value reaches only ``wr_bin_q`` and
       ``wr_zero_q``, which are in reset.
   * - top 90
     - ``rdc_config_loader``
     - 97
     - ``~quiesce`` stuck at 1 in ``want_commit`` of
       ``u_pair0.u_trk1_loader``
     - Killed by ``dr6_restart_config`` (seed 11). A COMMIT reaches the
       station 0.5 to 8 ns after the stop controller registers
       ``quiesce`` (RCS 2.10). The mutant starts a load under ``quiesce``,
       and the write of a held value two frames after the COMMIT is
       refused.
   * - top 99
     - ``rdc_timing``
     - 57
     - ``valid_1`` of ``u_pair0.u_trk0.u_timing`` loses its reset
     - Proved equivalent in run 28, on ``rdc_timing`` with every input
       free. ``valid_1`` drives only ``valid_2``, which selects the update
       of the loop filter. An old ``valid_1`` enables one update, which
       adds ``error_ki`` to ``frequency`` and ``error_kp`` to ``delta``.
       Both are loaded from ``error_1``, which is reset to 0, so
       ``frequency`` and ``delta`` keep 0, with or without the track's
       clock gate.
   * - pair 91
     - ``rdc_config_loader``
     - 186
     - ``~gate_enable`` inverted in ``done_seen_q`` of ``u_trk1_loader``
     - Killed by ``dr6_restart_config`` (seed 11). The change acts only
       while the gate is closed with ``mark_done`` high, which needs the
       marked bit to be the last of its word and the stop to take effect at
       that word's end. The run places the mark there, with the marked
       sample predicted from the ring edge of the COMMIT and the marked bit
       from a copy of the model. The mutant toggles the status every cycle
       until the pair reset, the station takes the cleared record, and the
       LOAD registers read 0 after the restart.
   * - pair 100
     - ``rdc_config_loader``
     - 153
     - ``quiesce`` inverted in ``gate_enable | quiesce`` of
       ``u_trk1_loader.mark_q``
     - Killed by ``dr6_restart_config`` (seed 11). The two differ only when
       a COMMIT load completes in the cycle before ``quiesce`` arrives with
       the track at a word boundary. The run times the COMMIT from the ring
       edge and the stop request from the ``clk_smp`` edges, so that the
       packer is empty in that cycle. The RTL drops the mark, while the
       mutant holds it and STATUS[2] reads 1 during the drain.

With the timed COMMITs the partition catches 30 of 30 mutants and 20 of 20
control mutants, against 18 of 20 before. After the change of the
interpolator's taps every listed run passes, and the sign-off's mutant
check ran on both levels in full (run 18). The partition caught 30 of 30
mutants and 20 of 20 control mutants. The top caught 28 of 30 and 19 of
20, and its survivors were mutants 10, 16 and 99 above. Run 28 (commit
db385f9) proved the three equivalent to the original RTL with the
equivalence checker, each on the smallest unit that holds it and in
functional mode, and the same set-up found mutant 90 to differ. The
sign-off's check still counts them as survivors, since it does not read
these proofs. The bars are 85% and 70%.
