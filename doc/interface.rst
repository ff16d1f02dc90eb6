==========================================
Holbeach-RDC Interface Specification
==========================================

--------------
1  Interfaces
--------------

Holbeach-RDC has five interfaces. The AFE delivers samples and clocks on the
west edge and receives the clock-stop levels. The formatter reads words and
requests stops on the east edge. The register ring enters and leaves on the
east edge. The formatter's write-data bus passes from the south edge to the
north edge. The test and reset ports complete the set. Budgets count from the
mean clock arrival at the registers. An input budget is the delay allowed
outside the block before the pin, and an output budget is the delay required
outside the block after the pin.

---------------
2  Top ports
---------------

The ports of ``holbeach_rdc`` are listed below by interface. Index k runs over
the pairs 0 to 3.

==========================  =====  ======  ==========  =============  ===============================================================
Name                        Dir    Width   Clock       Budget (ns)    Description
==========================  =====  ======  ==========  =============  ===============================================================
``clk_smp0``..``clk_smp3``  in     1       clock       insertion 4.6  sample clock of pair k, 7.35 ns, west edge, may stop
``afe_sample0``..``3``      in     12      clk_smp k   in 3.3         west edge, [5:0] track 2k, [11:6] track 2k+1, 6-bit signed
``afe_clk_stop``            out    4       none        max delay      west edge, level launched on ``clk_fmt``, bit k lets the AFE stop ``clk_smp`` k
``clk_fmt``                 in     1       clock       insertion 2.7  formatter clock, 7.518 ns, east edge
``fmt_ready``               in     1       clk_fmt     in 3.0         the formatter takes the word offered
``fmt_stop_req``            in     4       clk_fmt     in 3.0         level, bit k requests a stop of pair k
``fmt_valid``               out    1       clk_fmt     out 3.4        registered, a word is offered
``fmt_data``                out    32      clk_fmt     out 3.4        registered, [15:0] bits with bit 0 earliest, [31:16] erasure flags
``fmt_track``               out    3       clk_fmt     out 3.4        registered, track (0 to 7) of ``fmt_data``
``fmt_pair_parked``         out    4       clk_fmt     out 3.4        registered, bit k is 1 while pair k is parked
``clk_ring``                in     1       clock       insertion 4.6  ring clock, 40 ns, east edge
``ring_in``                 in     9       clk_ring    in 16          east edge, [8] frame bit, [7:0] data
``ring_out``                out    9       clk_ring    out 16         east edge, registered, ``ring_in`` after 5 cycles
``wbus_in``                 in     144     clk_fmt     in 4.1         south edge, formatter write-data bus
``wbus_out``                out    144     clk_fmt     out 4.1        north edge, ``wbus_in`` after two ``clk_fmt`` registers
``rst_n``                   in     1       none        max delay      active low, asynchronous, resets all domains
``scan_en``                 in     1       test        shift SDC      1 in shift, opens the clock gates, 0 in functional mode
``test_mode``               in     1       test        shift SDC      1 in shift, holds all resets inactive, 0 in functional mode
``scan_in``                 in     6       test        shift SDC      chains 0 to 3 on ``clk_smp`` k, 4 on ``clk_fmt``, 5 on ``clk_ring``
``scan_out``                out    6       test        shift SDC      tied low in the RTL, the chains are stitched in the layout flow
==========================  =====  ======  ==========  =============  ===============================================================

The maximum delays of ``rst_n`` and ``afe_clk_stop`` are set in the functional
constraints without a hold check, because both are asynchronous levels.

---------------------
3  Partition ports
---------------------

The ports of ``rdc_pair`` (instances ``u_pair0`` to ``u_pair3``) are listed
below. Partition budgets share each boundary path between the partition and
the top. An AFE sample reaches the partition pin after 3.3 ns outside the chip
and up to 1.5 ns in the west band and on Metal5, so the partition input budget
is 4.8 ns. Outputs on ``clk_smp`` also have 4.8 ns outside the partition, for
up to about 2,000 um of Metal5 to the buffer column. Ring inputs and outputs
have 24 ns of the 40 ns period outside the partition, for the neighbouring
stations and the wire between them, so the partition keeps 16 ns.

=====================================  =====  ======  ==========  =============  ============================================================
Name                                   Dir    Width   Clock       Budget (ns)    Description
=====================================  =====  ======  ==========  =============  ============================================================
``clk_smp``                            in     1       clock       timing model   sample clock of the pair
``clk_ring``                           in     1       clock       timing model   ring clock
``rst_smp_n``                          in     1       clk_smp     in 3.5         from the top's ``clk_smp`` k synchronizer
``rst_ring_n``                         in     1       clk_ring    in 24          from the top's ``clk_ring`` synchronizer
``afe_sample``                         in     12      clk_smp     in 4.8         registered on entry, [5:0] track 0, [11:6] track 1
``quiesce``                            in     1       none        max delay      level from the stop controller, synchronized inside (2 stages)
``quiesce_done``                       out    1       clk_smp     out 4.8        registered, both tracks stopped at a word boundary
``trk0_word``, ``trk1_word``           out    32      clk_smp     out 4.8        registered, [15:0] bits with bit 0 earliest, [31:16] flags
``trk0_word_valid``                    out    1       clk_smp     out 4.8        registered one-cycle strobe of ``trk0_word``
``trk1_word_valid``                    out    1       clk_smp     out 4.8        registered one-cycle strobe of ``trk1_word``
``ring_in``                            in     9       clk_ring    in 24          ring symbols from the previous element
``ring_out``                           out    9       clk_ring    out 24         registered, ``ring_in`` one cycle later
``scan_en``                            in     1       test        shift SDC      shift enable, test enable of both clock gates
``test_mode``                          in     1       test        shift SDC      test mode
``scan_in``                            in     5       test        shift SDC      chains 0 to 3 on ``clk_smp``, 4 on ``clk_ring``
``scan_out``                           out    5       test        shift SDC      tied low in the RTL
=====================================  =====  ======  ==========  =============  ============================================================

In the top RTL the partitions' ``scan_in`` are tied to 0 and their
``scan_out`` are left open. The chains are stitched in the layout flow.

------------------
4  Formatter port
------------------

A word transfers on a rising edge of ``clk_fmt`` at which ``fmt_valid`` and
``fmt_ready`` are both 1. While ``fmt_valid`` is 1 and ``fmt_ready`` is 0,
``fmt_valid``, ``fmt_data`` and ``fmt_track`` hold their values. The outputs are
registered and no output depends combinationally on ``fmt_ready``. After reset
the outputs are 0 and they are never unknown. ``fmt_data`` and ``fmt_track``
carry meaning only while ``fmt_valid`` is 1.

The words of one track leave in the order in which they were written. The port
serves the tracks that hold words in round-robin order, one read per cycle, so
the interleaving of tracks depends on the clock phases and is not fixed. The
reference model is compared per track. While ``fmt_ready`` is high and any
buffer holds a word, one word transfers per cycle once the first read has
completed its round trip of 6 cycles.

After a track starts, its first word holds the decisions for outputs -30 to
-15, which come from the reset state of the Viterbi path registers.

``fmt_stop_req[k]`` is a level sampled in each ``clk_fmt`` cycle, and a single
cycle at 1 starts a full stop sequence. ``fmt_pair_parked[k]`` rises once the last
word of pair k read before the stop has been accepted at the port, and falls
when the pair restarts. No word of tracks 2k and 2k+1 is offered while
``fmt_pair_parked[k]`` is 1.

---------------
5  AFE
---------------

``afe_sample`` k is registered on ``clk_smp`` k. The sample rate lies between
the bit rate and 1% above it. A sample counts only while the
track's clock gate is open. The first sample counted after a reset or a
restart is sample 0 of the track, and it comes after the reset release and
the first load, whose latency varies with the clock phases. The testbench finds
it by matching against the model.

``afe_clk_stop[k]`` rises when pair k enters its reset step and falls when the
pair restarts. The AFE must stop ``clk_smp`` k within 56 ``clk_fmt`` cycles
(421 ns) of the rise, and may restart it once the level falls. The block holds
the level high for at least 64 ``clk_fmt`` cycles. While ``afe_clk_stop[k]`` is
0 the AFE keeps ``clk_smp`` k running, because the stop sequence and the reset
release both need running clock cycles. ``afe_clk_stop`` is 0 while ``rst_n``
is low and stays 0 after the release until a stop.

-------------------
6  Register ring
-------------------

6.1  Symbols and frames
-----------------------

The ring carries 9-bit symbols, {frame, data[7:0]}, one per ``clk_ring``
cycle. A frame is three symbols on consecutive cycles, as shown below. The
idle symbol is 9'h000, and frames may follow each other with no idle symbol
between them.

==========  =========  ==================================================
Symbol      Frame bit  data[7:0]
==========  =========  ==================================================
S0 header   1          {cmd[1:0], ack, err, hop[3:0]}
S1 address  0          register address
S2 data     0          write data, or read data on return
==========  =========  ==================================================

The command codes are 01 read and 10 write. The codes 00 and 11 carry no
access. The host sends S0 with ack = 0 and err = 0, and sends S1 and S2 on the
two cycles directly after it. A symbol with the frame bit set always starts a
new frame, so a frame cut short by one performs no write and returns no read
data.

6.2  Routing
------------

The elements in ring order are the ring controller (hop 0) and the stations of
``u_pair0`` to ``u_pair3`` (hops 1 to 4). Each element registers each symbol
once, so ``ring_out`` follows ``ring_in`` by 5 cycles. An element handles a
frame as follows.

- S0 with ack = 1 passes unchanged, together with its S1 and S2.
- S0 with ack = 0 and hop not 0 is forwarded with hop - 1, whatever its
  command.
- S0 with ack = 0, hop = 0 and command 00 or 11 passes unchanged and is never
  acknowledged.
- S0 with ack = 0, hop = 0 and a read or write command makes the element the
  owner. It forwards S0 with ack = 1 and err as below, performs a write when
  S2 arrives, and for a read replaces the data of S2 with the register value
  at that cycle.

An owned frame returns with ack = 1 and hop = 0. Any other frame returns with
ack = 0 and its hop reduced by 5, but not below 0. A read returns its data in
S2 at ``ring_out`` 5 cycles after S2 entered ``ring_in``, 7 cycles after S0.

6.3  Errors
-----------

A read of an unmapped address returns 0 with err = 0. Only a station sets
err. The address is not known when S0 passes, so a station refuses every write
it owns, with err = 1, if a load of either of its tracks is pending at that
moment. The whole write is dropped, including a write to COMMIT or to the other
track's registers. err = 1 means exactly that the write was not done. Apart
from this, a write to a read-only or unmapped address is ignored with err = 0.

A write refused at S0 stays refused even if the load ends before S2. A write
accepted at S0 always lands at S2. A load freezes the held values only when no
accepted write lies between its S0 and S2. The freeze may share the edge on
which the write lands, so the write is included in the load and a stream of
writes cannot hold a load off.

-----------------------------------
7  Ring controller registers
-----------------------------------

The ring controller (hop 0, ``rdc_ring_ctrl``) holds the registers below. All
are reset by ``rst_n`` only. Bits not listed read 0 and ignore writes.

===========  ===============  ======  =======  ====================================================================
Address      Name             Access  Reset    Bits
===========  ===============  ======  =======  ====================================================================
0x00         STOP_REQ         RW      0x00     [3:0] ring stop request of pair k
0x01         PARKED           RO      0x00     [3:0] ``fmt_pair_parked``, synchronized to ``clk_ring``
0x02         OVERFLOW         RW1C    0x00     [7:0] sticky, bit t set when a word of track t was dropped, 1 clears
0x04..0x07   DISCARD0..3      RW      0x00     [7:0] words of pair k discarded at the drain bound, saturating at 255, any write clears
0x08         ID               RO      0x4B     [7:0] constant
===========  ===============  ======  =======  ====================================================================

STOP_REQ crosses to ``clk_fmt`` through a two-stage synchronizer. Each bit is
ORed with ``fmt_stop_req[k]`` into the stop request of pair k. An overflow
reaches OVERFLOW a few ``clk_ring`` cycles after the word was dropped. At each
drain bound the count of discarded words is added to DISCARDk.

-----------------------------
8  Station registers
-----------------------------

The station of ``u_pair`` k (hop k+1, ``rdc_ring_station``) holds the registers
of track 2k at base 0x00 and of track 2k+1 at base 0x20. The offsets are listed
below. All registers are reset by ``rst_n`` only, so a pair stop leaves them as
they are. Bits not listed read 0 and ignore writes, and addresses not listed
are unmapped. The FIR has 6 taps (``FIR_TAPS`` = 6), so COEF6 to COEF9 read 0
and ignore writes.

=============  =================  ======  ===============  ==================================================================
Offset         Name               Access  Reset            Bits
=============  =================  ======  ===============  ==================================================================
0x00..0x05     COEF0..COEF5       RW      0x40, then 0x00  [7:0] signed FIR tap i, 64 = 1.0
0x06..0x09     COEF6..COEF9       RO      0x00             none, no tap behind them
0x0A           LOOP_KP            RW      0x07             [3:0] proportional shift kp, at most 8 in operation
0x0B           LOOP_KI            RW      0x05             [3:0] integral shift ki
0x0C           GAIN_STEP          RW      0x05             [3:0] gain loop shift, at most 10 in operation
0x0D           TA_THRESH          RW      0x08             [7:0] asperity threshold, unsigned
0x10           LOAD_WORD_L        RO      0x00             [7:0] word index of the marked bit, low byte
0x11           LOAD_WORD_H        RO      0x00             [7:0] word index of the marked bit, high byte
0x12           LOAD_BIT           RO      0x00             [3:0] position of the marked bit in that word
0x13           LOAD_SAMPLE_L      RO      0x00             [7:0] index of the marked sample, low byte
0x14           LOAD_SAMPLE_H      RO      0x00             [7:0] index of the marked sample, high byte
0x15           STATUS             RO      0x00             [0] configured, [1] load pending, [2] mark in flight, [3] commit pending (9.1)
0x16           COMMIT             W       none             [0] 1 requests a load of the track's held values, reads 0
=============  =================  ======  ===============  ==================================================================

The registers 0x00 to 0x05 and 0x0A to 0x0D are the held values of the
track. They become active in the datapath only through a load (section 9).
STATUS[0] is 1 once a load has completed since the last pair reset. STATUS[1]
is 1 while the station has frozen the held values for a load. STATUS[2] is 1
from the load that makes a mark until the marked bit has reached the packer. STATUS[0] and STATUS[2] are
synchronized levels from ``clk_smp``. STATUS[3] exists in the 160 MHz grade
from release 1.4 (section 9.1) and reads 0 in the 136 MHz grade. The
word and sample indexes are 16-bit counts from the start of the track, modulo
65,536. The LOAD registers change only when a mark completes and only while
STATUS[0] is 1, so a pair restart never changes them.

-------------------------
9  Configuration loads
-------------------------

A load copies the held values of a track into its ``clk_smp`` shadow registers
through a four-phase handshake. While the station holds a load of a track
open, STATUS[1] of that track is 1 and every write owned by the station is
refused with err = 1 (section 6.3).

The first load follows each reset release of the pair, after ``rst_n`` and
after each restart. The loaded values become active in all stages at once,
STATUS[0] rises, the clock gate opens and the track starts from sample 0.
Values written before the first load are therefore in force from the start.

A COMMIT write with bit 0 = 1 requests a further load. The load starts when no
mark is in flight, no earlier request is open and the track neither sees
``quiesce`` nor is stopped. After the copy, the next input sample is marked and
each stage switches to the new settings on the item that carries the mark.
STATUS[2] stays 1 for at least 45 valid outputs, until the marked bit reaches
the packer. LOAD_WORD, LOAD_BIT and LOAD_SAMPLE are then updated and STATUS[2]
falls.

In the 136 MHz grade STATUS reads as before the COMMIT until the load
starts, and in neither grade can STATUS alone show that a load has finished. The
host therefore keeps the last LOAD_SAMPLE it has read and, after the COMMIT,
polls LOAD_SAMPLE until it differs. Each poll reads both bytes twice and is
taken only when the two reads agree, because the register may change between
the frames that read its bytes. LOAD_WORD and LOAD_BIT read afterwards belong
to the same mark, and STATUS then reads 0x01. A mark whose sample index equals
the previous one modulo 65,536 does not end the poll, so the host bounds the
number of polls. A COMMIT written during a stop or before the first load
makes no mark (section 11).

9.1  Commit pending, 160 MHz grade
----------------------------------

From release 1.4, STATUS[3] of the 160 MHz grade is 1 while a COMMIT with
bit 0 = 1 has been accepted and no load has started since. It reads the
station's request register of the track, on ``clk_ring``, which an
accepted COMMIT sets and which clears on the ``clk_ring`` edge at which the
station freezes the held values. That is the edge at which STATUS[1]
rises, so STATUS[3] falls as STATUS[1] rises and a read never sees a gap
between them. The bit adds no register. In the 136 MHz grade STATUS[3]
reads 0.

The value read in each case is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - STATUS[3]
   * - COMMIT accepted, its load not started
     - 1
   * - The load starts (the station freezes the held values)
     - 0 from that edge, with STATUS[1] = 1
   * - A second COMMIT before that load starts
     - Stays 1. Both are served by one load and one mark.
   * - A COMMIT whose data lands on the edge at which a load freezes
     - 1 together with STATUS[1] = 1. The COMMIT stays pending, and a second
       load with its own mark follows.
   * - A COMMIT refused while a load is open (err = 1)
     - Unchanged
   * - A COMMIT during a stop, in RESET or PARKED, or before the first load
       after a reset release
     - 1 until the first load after the restart takes it. That load makes no
       mark and leaves the LOAD registers unchanged.
   * - Pair reset (stop and restart) with the bit at 1
     - Stays 1. The request register is on the ring reset, and the first
       load after the restart clears it.
   * - ``rst_n``
     - 0 during the reset and in the first read after its release

A chip reset clears the request register of every track, and so does the first
load after the release when it freezes the held values. Only the first frame
after the release, whose S0 is taken on the third ``clk_ring`` edge (section
10.1), can reach a station ahead of that load, and only the station of
``u_pair0``, so one track can be read there per reset. It does so when the
first load of ``u_pair0`` is requested after that third edge, at the end of
the 16 ``clk_smp`` cycles of its release. At the grade's 6.25 ns sample period
and a 40 ns ``clk_ring`` period, this holds whenever ``rst_n`` rises less than
20 ns before a rising ``clk_ring`` edge. The stations of ``u_pair1`` to
``u_pair3`` receive their first frame after their first load has started, so a
read there finds STATUS[3] = 0 whether or not the reset cleared the register.

With STATUS[3] the host can see that a COMMIT was taken without polling
LOAD_SAMPLE. A COMMIT that came back with err = 1 was refused and is
repeated once STATUS[1] of both tracks reads 0. After an accepted COMMIT,
STATUS[3] = 1 shows that the COMMIT waits for its load, for example during
a stop. When STATUS[3] reads 0 again, its load has started. The poll of
LOAD_SAMPLE described above still holds and is still the way to learn that
the mark has completed, since a load after a restart makes no mark and no
STATUS bit shows the end of a mark on its own.

-----------
10  Resets
-----------

10.1  Chip reset
----------------

``rst_n`` asserts the reset of all domains asynchronously and without a
clock. While it is low the outputs take the values below.

=======================  ===========================
Output                   Value during reset
=======================  ===========================
``fmt_valid``            0
``fmt_data``             0
``fmt_track``            0
``fmt_pair_parked``      0
``afe_clk_stop``         0
``ring_out``             9'h000 (idle)
``wbus_out``             0
``scan_out``             0
=======================  ===========================

Each domain leaves reset through the synchronizer of its clock, which needs its clock
running. The ``clk_fmt`` and ``clk_ring`` logic acts on its inputs from the
third rising edge of its clock after ``rst_n`` rises. Inputs sampled on the
first two edges are ignored. The ``clk_smp`` k logic leaves reset after 16
running cycles, and each track then loads and starts. If ``rst_n`` rises
within a synchronizer's setup window, release may come one cycle later.

10.2  Reset of one domain
-------------------------

There is no reset input per domain. ``rst_n`` resets all domains together. The
only reset of one domain alone is the pair reset of ``clk_smp`` k, asserted by
the stop controller in the RESET and PARKED states of pair k. It resets
partition k's ``clk_smp`` logic and the write sides of tracks 2k and 2k+1. The
read sides of those tracks are cleared synchronously in ``clk_fmt`` instead,
and the ring station of the partition keeps running on ``rst_ring_n``. The
other pairs, the formatter port, the ring and the write-data bus are not
affected.

During the pair reset no port takes a transfer on behalf of the logic in reset.
``afe_sample`` k is ignored and no read of tracks 2k and 2k+1 is launched. The
ring stays fully usable, because the logic behind it is not in reset. A pair
stop does not set OVERFLOW and does not change the LOAD registers.

10.3  First access after a reset
--------------------------------

The outcome of an access in the first cycle after each reset ends is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Access
     - Outcome
   * - Ring frame whose S0 is sampled on the third ``clk_ring`` edge after
       ``rst_n`` rises
     - Handled normally. A write to held values lands and is carried by the
       first load if it is accepted before the station freezes the values for
       that load. A write owned by the station while the first load of either
       of its tracks is open is refused with err = 1 and is repeated by the
       host.
   * - ``fmt_ready`` on the third ``clk_fmt`` edge
     - Accepted. No word is offered until a track has produced one.
   * - ``fmt_stop_req[k]`` high on the third ``clk_fmt`` edge
     - Pair k enters QUIESCE at once. Its tracks may stop before or after the
       first load, and the pair parks without a word delivered. A track that
       stops before its first load starts only after the pair restarts.
   * - ``wbus_in`` on the third ``clk_fmt`` edge
     - Captured by rank 1 and seen on ``wbus_out`` after the fourth edge.
       ``wbus_out`` is 0 until then.
   * - ``afe_sample`` after the ``clk_smp`` k release
     - Ignored until the first load opens the clock gate. The next sample is
       sample 0.
   * - ``afe_sample`` k after a pair restart
     - As after ``rst_n``. The track starts from sample 0 with the held values.
   * - Ring access in the first cycle after a pair restart
     - Handled normally, as at any time during the stop.

-------------------------------------
11  Requests that meet
-------------------------------------

The outcome wherever two requests meet on one register or resource is given
below. Where no outcome is listed the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Ring and formatter stop requests for one pair together
     - One stop sequence. The pair leaves PARKED only when both are 0.
   * - Stop request withdrawn during QUIESCE, DRAIN or RESET
     - The sequence completes and the pair parks, with ``fmt_pair_parked[k]``
       high for at least one cycle. It restarts at least 64 cycles after
       RESET entry, once both write pointers read 0.
   * - Stop request raised again while parked
     - The pair stays parked.
   * - Stop requests for several pairs
     - Each pair steps through a separate sequence. Their drains share the port
       in round robin, and the order in which they park is free.
   * - Word arriving at a full buffer
     - The word is dropped, OVERFLOW[t] is set and later words are written
       as space frees. Which word is dropped depends on the read pointer as
       seen through its synchronizer, so the testbench finds the gap by
       matching.
   * - OVERFLOW write-one-to-clear and a new overflow of the same bit in the
       same ``clk_ring`` cycle
     - The new overflow wins and the bit is 1.
   * - Pair reset and OVERFLOW
     - The pair reset clears the overflow toggles of its write sides. The ring
       controller ignores their changes while the synchronized pair reset is
       high, so a pair stop never sets OVERFLOW.
   * - DISCARDk write and a discard update in the same ``clk_ring`` cycle
     - DISCARDk takes min(count, 255), where count is the new discard count.
   * - ``fmt_ready`` low during a drain
     - Reads of the pair stop when the credits are used. After 2,048 cycles in
       DRAIN no further read of the pair is issued. Two cycles later the words
       left in both buffers are counted and added to DISCARDk, and the pair
       enters RESET, where ``afe_clk_stop[k]`` rises. Words already launched
       stay in the port, and ``fmt_pair_parked[k]`` rises only after they have
       been accepted.
   * - Ring access while a pair is stopping or parked
     - Handled normally. Writes to held values land and are carried by the
       load at restart. STATUS[0] reads 0 from the pair reset until that load.
       The LOAD registers keep their values.
   * - Pair reset and the LOAD registers
     - The pair reset clears the track's mark record together with STATUS[0].
       The station takes a record into the LOAD registers only if STATUS[0]
       has stayed 1 from before the record was taken until one ``clk_ring``
       edge after it, so a pair restart never changes them. A mark whose
       record the reset clears first is lost, and the LOAD registers keep
       the previous mark.
   * - COMMIT while the track sees ``quiesce`` or is stopped, while the pair
       is in RESET or PARKED, or before the first load after ``rst_n``
     - No load is started for it and no mark is made. The commit stays
       pending, and the first load after the reset release carries the held
       values and clears it. The LOAD registers are unchanged.
   * - Write owned by a station while a load of either of its tracks is
       pending
     - Refused with err = 1. The whole write is dropped, a write to COMMIT or
       to the other track's registers included. The host repeats it once
       STATUS[1] of both tracks reads 0.
   * - Load request while an accepted write lies between its S0 and S2
     - The station freezes the held values on the edge where the write lands
       at the earliest, so the write is included in the load. Accepted writes
       always land, and a stream of writes cannot hold the load off.
   * - COMMIT landing on the edge on which a load freezes the held values
     - The COMMIT stays pending, and a second load follows with its own mark.
   * - COMMIT while an earlier COMMIT still waits for its load
     - Both are served by one load and one mark.
   * - COMMIT while a mark is in flight
     - The load waits until the mark has reached the packer. The LOAD
       registers then describe the first mark and are updated again for the
       second.
   * - Stop while a load or a mark is in flight
     - A mark not yet taken by the track is dropped when ``quiesce`` arrives.
       A mark already taken is lost with the pair reset. STATUS[2] falls and
       the LOAD registers keep their values. If the mark was taken, the words
       between it and the stop follow the new settings from a sample that is
       not reported, which the testbench finds by matching. After the restart
       the held values are in force from sample 0.
   * - Read of a register in the cycle in which it changes
     - The value at the cycle in which S2 passes the owner.
   * - ``rst_n`` during a stop
     - All domains reset, the stop controller returns to RUN, STOP_REQ
       clears and ``afe_clk_stop`` falls. A ``fmt_stop_req`` still high starts
       a new sequence after the release.
