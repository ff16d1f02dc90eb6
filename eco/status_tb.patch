--- a/tb/holbeach_rdc_tb.sv
+++ b/tb/holbeach_rdc_tb.sv
@@ -934,6 +934,9 @@
           fork
             begin
               ring_read(k + 1, REG_STATUS, value);
+              if (value[7:3] !== 5'b00000)
+                fail($sformatf("track %0d STATUS %02h in the first frame after a restart, with no COMMIT pending",
+                               2*k, value));
             end
             begin
               if (i == 1) begin
@@ -1169,7 +1172,7 @@
       for (int a = 8'h10; a <= 8'h14; a++)
         expect_read(hop, base + 8'(a), 8'h00, "LOAD register reset value");
       ring_read(hop, base + REG_STATUS, value);
-      if (value[2:0] !== 3'b001)
+      if (value !== 8'h01)
         fail($sformatf("track %0d STATUS %02h after the first load", t, value));
 
       for (int i = 0; i < 10; i++) begin
@@ -1213,7 +1216,7 @@
     wait (fmt_pair_parked[2]);
     wait_fmt(20);
     expect_read(0, REG_PARKED, 8'h04, "PARKED with pair 2 parked");
-    ring_read(3, REG_STATUS, value);
+    expect_read(3, REG_STATUS, 8'h00, "STATUS of track 4 with pair 2 parked");
     set_stop_bit(2, 0);
     wait (!afe_clk_stop[2]);
     wait_fmt(20);
@@ -1516,6 +1519,8 @@
 
     // The load freezes the held values while frames 1 to 3 pass the
     // station, and the mark is in flight from about frame 2 to frame 6.
+    // The freeze takes the commit request, so every read of STATUS finds
+    // bit 3 clear.
     // Kinds: 0 COMMIT, 1 write to the other track, 2 read of STATUS.
     //              frame  0  1  2  3  4  5  6  7  8  9 10 11 12
     frame_kind = '{0, 1, 1, 1, 2, 2, 1, 2, 1, 2, 1, 2, 1};
@@ -1548,7 +1553,7 @@
         fail($sformatf("track %0d: frame %0d of the COMMIT burst came back %03h", t, n, reply[3*n]));
       else if (frame_kind[n] == 2) begin
         status = reply[3*n + 2][7:0];
-        if (reply[3*n][4] || status[0] !== 1'b1)
+        if (reply[3*n][4] || status[0] !== 1'b1 || status[7:3] !== 5'b00000)
           fail($sformatf("track %0d: STATUS read %03h %02h while a COMMIT was served", t, reply[3*n], status));
         if (status[2])
           busy_reads++;
@@ -1597,7 +1602,7 @@
     ring_read(hop, base + REG_LOAD_WORD + 8'd1, word_high);
     ring_read(hop, base + REG_LOAD_BIT, bit_index);
     ring_read(hop, base + REG_STATUS, status);
-    if (status[2:0] !== 3'b001)
+    if (status !== 8'h01)
       fail($sformatf("track %0d STATUS %02h after the mark completed", t, status));
 
     // the mark is in flight for at least 45 valid outputs, which the
@@ -1613,7 +1618,8 @@
   // A COMMIT that reaches the station 0.5 to 8 ns after the stop controller
   // registers quiesce. The loader then sees quiesce no later than the commit
   // and must start no load before the pair reset, so no later frame may find
-  // the station frozen, by STATUS[1] or by a refused write of a held value.
+  // the station frozen, by STATUS[1] or by a refused write of a held value,
+  // and every read must find the commit pending in STATUS[3].
   task automatic commit_at_stop(int t);
     int       k;
     int       hop;
@@ -1660,6 +1666,9 @@
       else if (n % 2 && reply[3*n + 2][1] !== 1'b0)
         fail($sformatf("track %0d: STATUS %02h in frame %0d, a load started under quiesce",
                        t, reply[3*n + 2][7:0], n));
+      else if (n % 2 && reply[3*n + 2][3] !== 1'b1)
+        fail($sformatf("track %0d: STATUS %02h in frame %0d, the COMMIT under quiesce is not pending",
+                       t, reply[3*n + 2][7:0], n));
     end
     stop_pair(k, 4, rng.range(0, 100));
   endtask
@@ -1969,7 +1978,7 @@
     hit = timed && status[0] && 16 * words == bits_e3;
     $display("track %0d: load ended as quiesce arrived, stop after %0d words, %0d expected, STATUS %02h%s", t, words,
              bits_e3 / 16, status, hit ? ", at the boundary" : "");
-    if (hit && status[2:0] !== 3'b001)
+    if (hit && status !== 8'h01)
       fail($sformatf("track %0d STATUS %02h after its mark was dropped at the stop", t, status));
     stop_pair(k, 4, rng.range(0, 50));
     read_load_registers(t, load_after);
@@ -2063,12 +2072,415 @@
       if (load_after != load_before[t])
         fail($sformatf("track %0d LOAD registers %010h after a COMMIT under quiesce, %010h before",
                        t, load_after, load_before[t]));
+      expect_read(t/2 + 1, 8'((t % 2) * 32) + REG_STATUS, 8'h01,
+                  "STATUS after a COMMIT under quiesce and a restart");
     end
 
     stop_aligned_commits(1);
   endtask
 
   // ------------------------------------------------------------
+  // Commit pending, STATUS[3]
+  // ------------------------------------------------------------
+
+  // Station frames of a burst, two characters each: the kind (C a COMMIT
+  // that must be accepted, R a COMMIT that must be refused, S a read of
+  // STATUS) and the track. Right after a reset release the first frames may
+  // be lost whole, but every frame after the first served one must be served.
+  task automatic status_burst(input string plan, input bit after_reset, output bit [8:0] reply [$]);
+    bit [8:0] burst [$];
+    bit [1:0] cmd;
+    bit       served;
+    int       t;
+
+    for (int i = 0; i < plan.len(); i += 2) begin
+      t   = plan[i + 1] - "0";
+      cmd = (plan[i] == "S") ? 2'b01 : 2'b10;
+      burst.push_back({1'b1, cmd, 2'b00, 4'(t/2 + 1)});
+      burst.push_back({1'b0, 8'((t % 2) * 32) + ((plan[i] == "S") ? REG_STATUS : REG_COMMIT)});
+      burst.push_back((plan[i] == "S") ? 9'h000 : 9'h001);
+    end
+    ring_burst(burst, reply);
+
+    served = 0;
+    for (int n = 0; 2 * n < plan.len(); n++) begin
+      if (after_reset && !served && reply[3*n][8] !== 1'b1)
+        continue;
+      served = 1;
+      t   = plan[2*n + 1] - "0";
+      cmd = (plan[2*n] == "S") ? 2'b01 : 2'b10;
+      if (reply[3*n] !== {1'b1, cmd, 1'b1, plan[2*n] == "R", 4'h0})
+        fail($sformatf("track %0d: frame %0d (%s) of the burst %s came back %03h", t, n, plan.substr(2*n, 2*n + 1),
+                       plan, reply[3*n]));
+      else if (plan[2*n] == "S" && (reply[3*n + 2][8] !== 1'b0 || reply[3*n + 2][7:4] !== 4'h0))
+        fail($sformatf("track %0d: STATUS read %03h in frame %0d", t, reply[3*n + 2], n));
+    end
+    if (!served)
+      fail($sformatf("no frame of the burst %s was served", plan));
+  endtask
+
+  function automatic string frames(string kind, int t, int count);
+    string text;
+    text = "";
+    repeat (count)
+      text = {text, $sformatf("%s%0d", kind, t)};
+    return text;
+  endfunction
+
+  // STATUS reads of one track in a burst, with one letter each:
+  // P commit pending, F frozen for a load, B both, I neither, - lost
+  function automatic void status_reads(string plan, bit [8:0] reply [$], int t, output bit [7:0] values [$],
+                                       output string letters);
+    bit [7:0] value;
+    values.delete();
+    letters = "";
+    for (int n = 0; 2 * n < plan.len(); n++) begin
+      if (plan[2*n] != "S" || plan[2*n + 1] - "0" != t)
+        continue;
+      value = reply[3*n + 2][7:0];
+      if (reply[3*n][8] !== 1'b1)
+        letters = {letters, "-"};
+      else
+        case ({value[3], value[1]})
+          2'b10:   letters = {letters, "P"};
+          2'b01:   letters = {letters, "F"};
+          2'b11:   letters = {letters, "B"};
+          default: letters = {letters, "I"};
+        endcase
+      values.push_back(value);
+    end
+  endfunction
+
+  // letters against a pattern whose letters may be followed by + or *,
+  // and expect_status takes alternatives separated by |
+  function automatic bit letters_match(string text, int at, string pattern, int from);
+    byte letter;
+    byte count;
+    if (from >= pattern.len())
+      return at == text.len();
+    letter = pattern[from];
+    count  = (from + 1 < pattern.len()) ? pattern[from + 1] : " ";
+    if (count != "+" && count != "*")
+      return at < text.len() && text[at] == letter && letters_match(text, at + 1, pattern, from + 1);
+    if (count == "*" && letters_match(text, at, pattern, from + 2))
+      return 1;
+    while (at < text.len() && text[at] == letter) begin
+      at++;
+      if (letters_match(text, at, pattern, from + 2))
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  // last: value of the last read, or -1
+  // marks: 0 no read with STATUS[2] set, 1 at least one, -1 either
+  function automatic void expect_status(string plan, bit [8:0] reply [$], int t, string pattern, int last, int marks,
+                                        string what);
+    bit [7:0] values [$];
+    string    letters;
+    string    text;
+    int       busy;
+    bit       matched;
+    int       start;
+
+    status_reads(plan, reply, t, values, letters);
+    text = "";
+    busy = 0;
+    foreach (values[i]) begin
+      text = {text, $sformatf("%s%02h", (i == 0) ? "" : " ", values[i])};
+      if (letters[i] != "-" && values[i][2])
+        busy++;
+    end
+    $display("track %0d: STATUS %s: %s (%s)", t, what, letters, text);
+
+    matched = 0;
+    start = 0;
+    for (int i = 0; i <= pattern.len(); i++)
+      if (i == pattern.len() || pattern[i] == "|") begin
+        if (letters_match(letters, 0, pattern.substr(start, i - 1), 0))
+          matched = 1;
+        start = i + 1;
+      end
+    if (!matched)
+      fail($sformatf("track %0d: STATUS[3] and STATUS[1] %s read %s (%s), expected %s", t, what, letters, text,
+                     pattern));
+    else if (last >= 0 && values[values.size() - 1] !== 8'(last))
+      fail($sformatf("track %0d: STATUS %s ends at %02h, expected %02h", t, what, values[values.size() - 1], last));
+    else if (marks == 0 && busy != 0)
+      fail($sformatf("track %0d: STATUS[2] set %s (%s), but that load makes no mark", t, what, text));
+    else if (marks == 1 && busy == 0)
+      fail($sformatf("track %0d: STATUS[2] never set %s (%s)", t, what, text));
+  endfunction
+
+  // Loads of a running track. A COMMIT that lands on clk_ring edge X is
+  // frozen for its load at X + 3 and the freeze ends at X + 6, because the
+  // request and the acknowledge each cross to clk_smp and back within one
+  // ring cycle. A read in the next frame therefore finds the commit still
+  // pending and the frame after it finds the load frozen. The mark then
+  // holds off the next load until X + 12.6 at a 6.25 ns sample period.
+  // A COMMIT in the frame right after the first lands on the freeze edge
+  // itself and stays pending for a load of its own. That is the only way to
+  // read STATUS[3] and STATUS[1] set together, and a COMMIT in the third
+  // frame is then refused with the bit already set. COMMITs in the fourth
+  // and fifth frames land at X + 9 and X + 12 behind the mark, three edges
+  // ahead of their load, and are served by that one load.
+  task automatic running_commits(int t, bit other_refused);
+    bit [8:0] reply [$];
+    string    plan;
+    int       u;
+    int       refused;
+
+    u = t ^ 1;
+
+    // single COMMIT
+    plan = {frames("C", t, 1), frames("S", t, 12)};
+    status_burst(plan, 0, reply);
+    expect_status(plan, reply, t, "P+F+I+", 8'h01, 1, "after a COMMIT");
+
+    // refused while the load is frozen, then read at once
+    refused = other_refused ? u : t;
+    plan = {frames("C", t, 1), frames("S", t, 1), frames("R", refused, 1), frames("S", refused, 1),
+            frames("S", t, 9), frames("S", u, 2)};
+    status_burst(plan, 0, reply);
+    expect_status(plan, reply, t, "PI+", 8'h01, 1, "around a refused COMMIT");
+    expect_status(plan, reply, u, "I+", 8'h01, 0, "of the other track");
+
+    // second COMMIT on the freeze edge
+    plan = {frames("C", t, 2), frames("S", t, 20)};
+    status_burst(plan, 0, reply);
+    expect_status(plan, reply, t, "B+P+F+I+", 8'h01, 1, "after a COMMIT on the freeze edge");
+
+    // refused while the second COMMIT waits behind the mark
+    plan = {frames("C", t, 2), frames("R", t, 1), frames("S", t, 20)};
+    status_burst(plan, 0, reply);
+    expect_status(plan, reply, t, "P+F+I+", 8'h01, 1, "after a COMMIT refused with one pending");
+
+    // two COMMITs merged while a mark is in flight
+    plan = {frames("C", t, 1), frames("S", t, 2), frames("C", t, 2), frames("S", t, 20)};
+    status_burst(plan, 0, reply);
+    expect_status(plan, reply, t, "PFP*F+I+", 8'h01, 1, "after two COMMITs behind a mark");
+  endtask
+
+  // A COMMIT while pair k drains stays pending through the pair reset and
+  // the stop, and the first load after the restart takes it without a mark.
+  // fmt_ready is held low so that words left in the buffers keep the pair
+  // in DRAIN until the COMMIT has been read back.
+  task automatic commit_in_drain(int t);
+    int        k;
+    int        u;
+    bit [8:0]  reply [$];
+    string     plan;
+    bit [39:0] load_before;
+    bit [39:0] load_after;
+
+    k = t / 2;
+    u = t ^ 1;
+    read_load_registers(t, load_before);
+    set_ready(0);
+    wait_fmt(300);
+    fork
+      stop_pair(k, 0, 400);
+      begin
+        wait_fmt(100);
+        if (fmt_pair_parked[k] || afe_clk_stop[k])
+          fail($sformatf("pair %0d left DRAIN with fmt_ready low", k));
+        plan = {frames("C", t, 1), frames("S", t, 1), frames("S", u, 1)};
+        status_burst(plan, 0, reply);
+        expect_status(plan, reply, t, "P", 8'h09, 0, "after a COMMIT in DRAIN");
+        expect_status(plan, reply, u, "I", 8'h01, 0, "of the other track in DRAIN");
+        set_ready(1);
+
+        wait (fmt_pair_parked[k]);
+        plan = {frames("S", t, 1), frames("S", u, 1)};
+        status_burst(plan, 0, reply);
+        expect_status(plan, reply, t, "P", 8'h08, 0, "in the pair reset");
+        expect_status(plan, reply, u, "I", 8'h00, 0, "of the other track in the pair reset");
+
+        // A station further on the ring may see its first frame after the
+        // first load has frozen or even ended.
+        @(negedge afe_clk_stop[k]);
+        plan = {frames("S", t, 12), frames("S", u, 2)};
+        status_burst(plan, 0, reply);
+        expect_status(plan, reply, t, "P+F+I+|F*I+", 8'h01, 0, "from the restart");
+        expect_status(plan, reply, u, "I*F*I+", 8'h01, 0, "of the other track from the restart");
+      end
+    join
+    read_load_registers(t, load_after);
+    if (load_after != load_before)
+      fail($sformatf("track %0d LOAD registers %010h after a COMMIT in DRAIN, %010h before", t, load_after,
+                     load_before));
+  endtask
+
+  // A COMMIT in the first frame after the restart of pair 0 lands before
+  // the first load, which takes it without a mark. The station of pair 0
+  // is the first on the ring, so the frame lands at least one clk_ring
+  // cycle ahead of the earliest freeze. Stations further on are not tried.
+  // The read behind the COMMIT may already find the load frozen.
+  task automatic commit_at_restart(int t);
+    int        u;
+    bit [8:0]  reply [$];
+    string     plan;
+    bit [39:0] load_before;
+    bit [39:0] load_after;
+
+    u = t ^ 1;
+    read_load_registers(t, load_before);
+    fork
+      stop_pair(0, 0, rng.range(0, 100));
+      begin
+        wait (afe_clk_stop[0]);
+        @(negedge afe_clk_stop[0]);
+        plan = {frames("C", t, 1), frames("S", t, 12), frames("S", u, 2)};
+        status_burst(plan, 0, reply);
+        expect_status(plan, reply, t, "P*F+I+", 8'h01, 0, "after a COMMIT ahead of the first load");
+        expect_status(plan, reply, u, "I*F*I+", 8'h01, 0, "of the other track from the restart");
+      end
+    join
+    read_load_registers(t, load_after);
+    if (load_after != load_before)
+      fail($sformatf("track %0d LOAD registers %010h after a COMMIT ahead of the first load, %010h before", t,
+                     load_after, load_before));
+  endtask
+
+  // Every track is read back to back from the first frame after a chip
+  // reset, track first in that frame and again at the end. The controller
+  // acts from the third clk_ring edge after rst_n rises, so the burst waits
+  // two edges. A frame can still be lost if the release fell in the setup
+  // window of the synchronizer.
+  task automatic status_after_reset(int first, string what);
+    bit [8:0] reply [$];
+    string    plan;
+
+    quiet_ring = 1;
+    plan = frames("S", first, 1);
+    for (int t = 0; t < 8; t++)
+      if (t != first)
+        plan = {plan, frames("S", t, 1)};
+    plan = {plan, frames("S", first, 1)};
+    repeat (2) @(posedge clk_ring);
+    status_burst(plan, 1, reply);
+    for (int t = 0; t < 8; t++)
+      expect_status(plan, reply, t, "-*I*F*I*", -1, 0, what);
+    repeat (8) @(negedge clk_ring);
+    quiet_ring = 0;
+  endtask
+
+  // Every pair is parked with a COMMIT pending on both tracks before a chip
+  // reset, and rst_n rises an eighth of a clk_ring period ahead of a
+  // clk_ring edge. Pair 0 then requests its first load 16 clk_smp cycles
+  // after the release, later than the third clk_ring edge, and the station
+  // freezes on the second edge after the one that takes the request. The
+  // read of pair 0 in the first frame therefore comes ahead of that load
+  // and finds what the reset left. Each other pair is read in the first
+  // frame that reaches it, after its first load.
+  task automatic commit_through_reset(int first);
+    bit [8:0] reply [$];
+    string    plan;
+    real      lead;
+    bit       read_done [8];
+
+    for (int k = 0; k < 4; k++)
+      raise_fmt_stop(k);
+    wait (fmt_pair_parked == 4'hF);
+    plan = "";
+    for (int t = 0; t < 8; t++)
+      plan = {plan, frames("C", t, 1), frames("S", t, 1)};
+    status_burst(plan, 0, reply);
+    for (int t = 0; t < 8; t++)
+      expect_status(plan, reply, t, "P", 8'h08, 0, "after a COMMIT while parked");
+
+    // stop requests withdrawn while rst_n is low
+    lead = ring_period / 8.0;
+    @(posedge clk_ring);
+    fork
+      apply_reset(real'(rng.range(3, 6)) * ring_period - lead);
+      begin
+        #(1.0);
+        fmt_stop_req = '0;
+      end
+    join
+
+    // first frame, then the first read of each other pair, then the rest
+    plan = frames("S", first, 1);
+    read_done[first] = 1;
+    for (int k = 0; k < 4; k++)
+      if (k != first / 2) begin
+        plan = {plan, frames("S", 2 * k + first % 2, 1)};
+        read_done[2 * k + first % 2] = 1;
+      end
+    for (int t = 0; t < 8; t++)
+      if (!read_done[t])
+        plan = {plan, frames("S", t, 1)};
+
+    quiet_ring = 1;
+    repeat (2) @(posedge clk_ring);
+    status_burst(plan, 0, reply);
+    for (int t = 0; t < 8; t++)
+      if (t == first && t < 2)
+        expect_status(plan, reply, t, "I", 8'h00, 0, "in the first frame after a reset with every COMMIT pending");
+      else
+        expect_status(plan, reply, t, "I|F", -1, 0, "in its first frame after a reset with every COMMIT pending");
+    repeat (8) @(negedge clk_ring);
+    quiet_ring = 0;
+  endtask
+
+  // commit pending in STATUS[3] around every kind of load and reset
+  task automatic test_status_commit();
+    int       order [8];
+    bit [8:0] reply [$];
+    string    plan;
+
+    if (3.0 * smp_period >= ring_period)
+      fail($sformatf("three clk_smp cycles of %0.2f ns do not fit in one clk_ring cycle of %0.1f ns",
+                     smp_period, ring_period));
+    if (16.0 * smp_period <= 2.0 * ring_period + ring_period / 8.0 + 1.0)
+      fail($sformatf("the first frame after a reset reaches pair 0 after its first load at %0.2f ns and %0.1f ns",
+                     smp_period, ring_period));
+    status_after_reset(rng.range(0, 7), "from the first frame after reset");
+    set_ready(1);
+    wait_words(6, 20000);
+
+    order = '{0, 1, 2, 3, 4, 5, 6, 7};
+    for (int i = 7; i > 0; i--) begin
+      int j;
+      int swap;
+      j = rng.range(0, i);
+      swap = order[i];
+      order[i] = order[j];
+      order[j] = swap;
+    end
+    foreach (order[i]) begin
+      running_commits(order[i], i % 2);
+      wait_fmt(rng.range(0, 200));
+    end
+
+    for (int i = 0; i < 4; i++) begin
+      commit_in_drain(order[i]);
+      wait_words(4, 20000);
+    end
+    commit_at_restart(rng.range(0, 1));
+    wait_words(4, 20000);
+
+    // chip reset with every request set, the first frame at both tracks of
+    // pair 0 and then at one track of each other pair
+    for (int i = 0; i < 5; i++) begin
+      commit_through_reset((i < 2) ? i : 2 * i - 2 + seed % 2);
+      set_ready(1);
+      wait_words(6, 30000);
+    end
+
+    wait_words(10, 30000);
+
+    // nothing left pending
+    plan = "";
+    for (int t = 0; t < 8; t++)
+      plan = {plan, frames("S", t, 1)};
+    status_burst(plan, 0, reply);
+    for (int t = 0; t < 8; t++)
+      expect_status(plan, reply, t, "I", 8'h01, 0, "at the end");
+  endtask
+
+  // ------------------------------------------------------------
   // Stops behind a COMMIT
   // ------------------------------------------------------------
 
@@ -2496,9 +2908,12 @@
   endtask
 
   // Between seeds every bench process ends, the clocks stop at 0 and the
-  // chip reset is held, as at time 0 of a run.
+  // chip reset is held, as at time 0 of a run. A run that ends on a rising
+  // clk_fmt edge parks within that time step, so reset_done is cleared
+  // first to keep the formatter monitor from checking the reset below.
   task automatic park_bench();
     disable fork;
+    reset_done = 0;
     rst_n = 0;
     for (int k = 0; k < 4; k++)
       clk_smp[k] = 1'b0;
@@ -2542,6 +2957,7 @@
         "dr4_live_config": test_commit();
         "dr6_restart_config": test_restart();
         "load_stop": test_load_stop();
+        "status_commit": test_status_commit();
         default:    fail($sformatf("unknown test %s", test_name));
       endcase
 
@@ -2582,6 +2998,7 @@
       "dr4_live_config": limit_us = 300.0;
       "dr6_restart_config": limit_us = 200.0;
       "load_stop": limit_us = 500.0;
+      "status_commit": limit_us = 380.0;
       default:     limit_us = 100.0;
     endcase
     read_periods();
