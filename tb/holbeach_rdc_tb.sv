// ------------------------------------------------------------
// holbeach_rdc_tb.sv   self-checking top-level testbench
// ------------------------------------------------------------

`timescale 1ns/1ps

module holbeach_rdc_tb;

  import rdc_track_model_pkg::*;
  import rdc_tb_pkg::*;

  // ------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------

  // defaults of +period_ns, +fmt_period_ns and +ring_period_ns
  localparam real SMP_PERIOD   = 7.35;
  localparam real FMT_PERIOD   = 7.518;
  localparam real RING_PERIOD  = 40.0;
  localparam int  START_WINDOW = 160;

  localparam bit [7:0] REG_STOP_REQ = 8'h00;
  localparam bit [7:0] REG_PARKED   = 8'h01;
  localparam bit [7:0] REG_OVERFLOW = 8'h02;
  localparam bit [7:0] REG_DISCARD  = 8'h04;
  localparam bit [7:0] REG_ID       = 8'h08;

  localparam bit [7:0] REG_COEF      = 8'h00;
  localparam bit [7:0] REG_LOOP_KP   = 8'h0A;
  localparam bit [7:0] REG_LOOP_KI   = 8'h0B;
  localparam bit [7:0] REG_GAIN_STEP = 8'h0C;
  localparam bit [7:0] REG_TA_THRESH = 8'h0D;
  localparam bit [7:0] REG_LOAD_WORD = 8'h10;
  localparam bit [7:0] REG_LOAD_BIT  = 8'h12;
  localparam bit [7:0] REG_LOAD_SMP  = 8'h13;
  localparam bit [7:0] REG_STATUS    = 8'h15;
  localparam bit [7:0] REG_COMMIT    = 8'h16;

  // ------------------------------------------------------------
  // Design ports
  // ------------------------------------------------------------

  logic         clk_smp [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [11:0]  afe_sample [4];
  logic [3:0]   afe_clk_stop;
  logic         clk_fmt = 1'b0;
  logic         fmt_ready;
  logic [3:0]   fmt_stop_req;
  logic         fmt_valid;
  logic [31:0]  fmt_data;
  logic [2:0]   fmt_track;
  logic [3:0]   fmt_pair_parked;
  logic         clk_ring = 1'b0;
  logic [8:0]   ring_in;
  logic [8:0]   ring_out;
  logic [143:0] wbus_in;
  logic [143:0] wbus_out;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  holbeach_rdc dut (
    .clk_smp0        (clk_smp[0]),
    .clk_smp1        (clk_smp[1]),
    .clk_smp2        (clk_smp[2]),
    .clk_smp3        (clk_smp[3]),
    .afe_sample0     (afe_sample[0]),
    .afe_sample1     (afe_sample[1]),
    .afe_sample2     (afe_sample[2]),
    .afe_sample3     (afe_sample[3]),
    .afe_clk_stop    (afe_clk_stop),
    .clk_fmt         (clk_fmt),
    .fmt_ready       (fmt_ready),
    .fmt_stop_req    (fmt_stop_req),
    .fmt_valid       (fmt_valid),
    .fmt_data        (fmt_data),
    .fmt_track       (fmt_track),
    .fmt_pair_parked (fmt_pair_parked),
    .clk_ring        (clk_ring),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .wbus_in         (wbus_in),
    .wbus_out        (wbus_out),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------

  string            test_name;
  int               seed;
  int               errors;
  rdc_random        rng;
  rdc_signal_gen    gen [8];
  rdc_track_checker track_check [8];
  rdc_settings_t    held [8];
  bit               check_bits [8];
  int               fir_taps_seen;
  bit [3:0]         ring_stop_shadow;
  bit               ring_busy;
  bit               smp_run [4];
  bit               in_reset;
  bit               quiet_ring;
  longint           fmt_cycle;
  longint           reset_release_cycle;
  bit               reset_done;
  longint           transfers;
  longint           stop_high_cycles [4];
  bit [31:0]        last_mark_sample [8];
  int               refusals;
  bit               stop_armed [4];
  int               stop_history [4];
  real              stop_request_time [4];
  int               stops_counted;
  int               marks_seen_busy;
  event             burst_started;
  int               pooled_errors [8];
  int               pooled_bits [8];
  longint           run_phase_count [32];
  longint           run_phase_sum [32];
  longint           run_phase_squares [32];
  int               run_phase_peak [32];
  longint           run_phase_errors [32];
  longint           run_phase_events [32];
  longint           run_phase_gain [32];
  real              smp_edge_time [4];
  int               lead_low;
  int               lead_high;
  int               handshake_misses;
  real              smp_period;
  real              fmt_period;
  real              ring_period;
  int               start_window;
  int               restarts [4];

  function automatic void fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endfunction

  // ------------------------------------------------------------
  // Clock periods
  // ------------------------------------------------------------

  function automatic void read_periods();
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = SMP_PERIOD;
    if (!$value$plusargs("fmt_period_ns=%f", fmt_period))
      fmt_period = FMT_PERIOD;
    if (!$value$plusargs("ring_period_ns=%f", ring_period))
      ring_period = RING_PERIOD;

    // A track starts once the first load has crossed to the station and
    // back, so the window of possible starts is mostly clk_ring cycles.
    start_window = stretch(START_WINDOW, ring_per_smp());
  endfunction

  // Each ratio is exactly 1.0 at the default periods, so that the counts
  // and delays below keep their default values there.
  function automatic real smp_scale();
    return smp_period / SMP_PERIOD;
  endfunction

  function automatic real fmt_scale();
    return fmt_period / FMT_PERIOD;
  endfunction

  function automatic real ring_scale();
    return ring_period / RING_PERIOD;
  endfunction

  function automatic real smp_per_fmt();
    return (smp_period / fmt_period) / (SMP_PERIOD / FMT_PERIOD);
  endfunction

  function automatic real smp_per_ring();
    return (smp_period / ring_period) / (SMP_PERIOD / RING_PERIOD);
  endfunction

  function automatic real ring_per_smp();
    return (ring_period / smp_period) / (RING_PERIOD / SMP_PERIOD);
  endfunction

  // largest slowdown of the three clocks, at least 1
  function automatic real slow_scale();
    real scale;
    scale = 1.0;
    if (smp_scale() > scale)
      scale = smp_scale();
    if (fmt_scale() > scale)
      scale = fmt_scale();
    if (ring_scale() > scale)
      scale = ring_scale();
    return scale;
  endfunction

  // A count of cycles sized at the default periods that also covers cycles
  // of another clock grows with the ratio of the two periods. It is never
  // shortened, since no shorter count was tried at the default periods.
  function automatic int stretch(int cycles, real ratio);
    return (ratio > 1.0) ? int'($ceil(real'(cycles) * ratio)) : cycles;
  endfunction

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------

  task automatic run_smp_clock(int k, real phase);
    clk_smp[k] = 0;
    #(phase);
    forever begin
      if (smp_run[k]) begin
        clk_smp[k] = 1;
        #(smp_period / 2.0);
        clk_smp[k] = 0;
        #(smp_period / 2.0);
      end
      else begin
        wait (smp_run[k]);
        #(0.1);
      end
    end
  endtask

  task automatic run_clock_fmt(real phase);
    clk_fmt = 0;
    #(phase);
    forever begin
      clk_fmt = 1;
      #(fmt_period / 2.0);
      clk_fmt = 0;
      #(fmt_period / 2.0);
    end
  endtask

  task automatic run_clock_ring(real phase);
    clk_ring = 0;
    #(phase);
    forever begin
      clk_ring = 1;
      #(ring_period / 2.0);
      clk_ring = 0;
      #(ring_period / 2.0);
    end
  endtask

  // ------------------------------------------------------------
  // AFE samples, one process per pair
  // ------------------------------------------------------------

  // converter offset in codes, +afe_offset=N
  int afe_offset;

  initial
    if (!$value$plusargs("afe_offset=%d", afe_offset))
      afe_offset = 0;

  // The offset is added to codes that the signal source has already
  // clipped, and the sum is clipped again to the 6-bit range, as the
  // converter's own range would clip it.
  task automatic drive_samples(int k);
    int low;
    int high;
    forever begin
      @(negedge clk_smp[k]);
      low  = int'(rdc_sat(gen[2*k].next_sample() + afe_offset, 6));
      high = int'(rdc_sat(gen[2*k+1].next_sample() + afe_offset, 6));
      afe_sample[k] = {6'(high), 6'(low)};
    end
  endtask

  task automatic record_samples(int k);
    forever begin
      @(posedge clk_smp[k]);
      smp_edge_time[k] = $realtime;
      track_check[2*k].push_sample(int'($signed(afe_sample[k][5:0])));
      track_check[2*k+1].push_sample(int'($signed(afe_sample[k][11:6])));
    end
  endtask

  // AFE clock stop: stop within 56 clk_fmt cycles, restart after the fall
  task automatic afe_clock_control(int k);
    int delay;
    forever begin
      @(posedge afe_clk_stop[k]);
      if (!reset_done)
        continue;
      delay = rng.range(4, 50);
      repeat (delay) begin
        @(posedge clk_fmt);
        if (!afe_clk_stop[k])
          break;
      end
      if (afe_clk_stop[k]) begin
        smp_run[k] = 0;
        wait (!afe_clk_stop[k]);
        #(real'(rng.range(2, 60)));
        smp_run[k] = 1;
      end
    end
  endtask

  // ------------------------------------------------------------
  // Epochs of each pair
  // ------------------------------------------------------------

  task automatic watch_parked(int k);
    forever begin
      @(posedge fmt_pair_parked[k]);
      if (!rst_n || !reset_done)
        continue;
      if (!afe_clk_stop[k])
        fail($sformatf("pair %0d parked without afe_clk_stop", k));
      end_pair_epoch(k);
    end
  endtask

  task automatic watch_restart(int k);
    forever begin
      @(negedge afe_clk_stop[k]);
      restarts[k]++;
      if (!rst_n || !reset_done)
        continue;
      if (stop_high_cycles[k] < 64)
        fail($sformatf("afe_clk_stop %0d high for only %0d clk_fmt cycles", k, stop_high_cycles[k]));
      if (track_check[2*k].active)
        fail($sformatf("pair %0d restarted without parking", k));
      start_pair_epoch(k);
    end
  endtask

  function automatic void start_pair_epoch(int k);
    for (int t = 2*k; t < 2*k + 2; t++)
      track_check[t].start_epoch(held[t]);
  endfunction

  function automatic void end_pair_epoch(int k);
    for (int t = 2*k; t < 2*k + 2; t++) begin
      if (stop_armed[k])
        stop_word_check(t, stop_history[k]);
      written_check(t);
      track_check[t].end_epoch();
    end
    stop_armed[k] = 0;
  endfunction

  // A track stops at the first word boundary after quiesce reaches it, so
  // every bit packed by then is delivered. The second clk_smp edge after
  // the request registers quiesce in the pair, and the packer lags the
  // model by four edges. One more edge is given up for edges that fall
  // together.
  function automatic void stop_word_check(int t, int request_history);
    longint delivered;
    longint owed;
    owed = track_check[t].model_bits_through(request_history - 4);
    if (owed < 0)
      return;
    delivered = 16 * track_check[t].epoch_words;
    stops_counted++;
    if (delivered < owed)
      fail($sformatf("track %0d: %0d bits delivered at the stop, but %0d were owed before quiesce arrived",
                     t, delivered, owed));
    else
      $display("track %0d: stop after %0d bits, %0d owed when quiesce arrived", t, delivered, owed);
  endfunction

  // decided bits against the written bits, from bit 2000 on
  function automatic void written_check(int t);
    int     errs;
    int     bits;
    longint lag;
    if (!check_bits[t] || !track_check[t].active)
      return;
    errs = track_check[t].check_written(gen[t], 2000, lag);
    bits = track_check[t].decided.size() - 2000;
    if (track_check[t].trace_loops)
      loop_report(t, lag, errs);
    if (track_check[t].keep_figures && errs >= 0)
      channel_report(t, (errs < track_check[t].decided.size()) ? lag : track_check[t].lag_at_end(gen[t]));
    if ($test$plusargs("list_errors"))
      foreach (track_check[t].error_bits[i])
        $display("track %0d: bit error at decided bit %0d of %0d, offset %0.5f", t, track_check[t].error_bits[i],
                 track_check[t].decided.size(), 1.0 / gen[t].ratio - 1.0);
    if (errs < 0)
      return;
    if (errs == track_check[t].decided.size())
      fail($sformatf("track %0d: decided bits do not line up with the written bits at bit 2000", t));
    else begin
      pooled_errors[t] += errs;
      pooled_bits[t]   += bits;
      $display("track %0d: %0d of %0d decided bits after lock differ from the written bits (lag %0d)", t, errs, bits, lag);
    end
  endfunction

  // The bound of 1 error in 1,000 bits is taken over all epochs of a track.
  // One error event of the test channel spans up to 8 bits, while an epoch
  // cut short by a stop may hold fewer than 1,000 checked bits.
  function automatic void pooled_check(int t);
    if (pooled_bits[t] == 0)
      return;
    if (pooled_errors[t] * 1000 > pooled_bits[t])
      fail($sformatf("track %0d: %0d of %0d decided bits differ from the written bits after lock",
                     t, pooled_errors[t], pooled_bits[t]));
    else
      $display("track %0d: %0d of %0d decided bits after lock differ from the written bits, all epochs",
               t, pooled_errors[t], pooled_bits[t]);
  endfunction

  // +channel_report: error events, slips and lock per track, and the
  // slicer deviation, bit errors, events and gain by interpolator phase
  // over the run
  function automatic void channel_report(int t, longint lag);
    track_check[t].channel_figures(gen[t], lag, 2000);
    $display("track %0d: channel %0d bits, %0d errors, %0d events, %0d bursts, %0d slips, longest %0d, lock at output %0d, offset %0.5f",
             t, track_check[t].figure_bits, track_check[t].figure_errors, track_check[t].figure_events,
             track_check[t].figure_bursts, track_check[t].figure_slips, track_check[t].figure_longest,
             track_check[t].figure_lock, 1.0 / gen[t].ratio - 1.0);
    for (int p = 0; p < 32; p++) begin
      run_phase_count[p]   += track_check[t].phase_count[p];
      run_phase_sum[p]     += track_check[t].phase_sum[p];
      run_phase_squares[p] += track_check[t].phase_squares[p];
      if (track_check[t].phase_peak[p] > run_phase_peak[p])
        run_phase_peak[p] = track_check[t].phase_peak[p];
      run_phase_errors[p]  += track_check[t].phase_errors[p];
      run_phase_events[p]  += track_check[t].phase_events[p];
      run_phase_gain[p]    += track_check[t].phase_gain[p];
    end
  endfunction

  function automatic void phase_report();
    $display("afe offset %0d codes", afe_offset);
    for (int p = 0; p < 32; p++)
      $display("phase %2d: %0d outputs, sum %0d, squares %0d, peak %0d, rms %0.2f", p, run_phase_count[p],
               run_phase_sum[p], run_phase_squares[p], run_phase_peak[p],
               (run_phase_count[p] > 0) ? $sqrt(real'(run_phase_squares[p]) / real'(run_phase_count[p])) : 0.0);
    for (int p = 0; p < 32; p++)
      $display("phase %2d: %0d bit errors, %0d events, gain sum %0d", p, run_phase_errors[p], run_phase_events[p],
               run_phase_gain[p]);
  endfunction

  // Loop state of the aligned model over the epoch and around each bit
  // error, for +loop_trace=T (a track, or all). +trace_block=N sets the
  // summary block, +trace_from=K and +trace_to=K add a window of outputs.
  function automatic void loop_report(int t, longint lag, int errs);
    int block;
    int first;
    int last;
    $display("track %0d: epoch %0d from sample %0d, %0d decided bits, lag %0d, %0d errors, offset %0.5f",
             t, track_check[t].epochs, track_check[t].epoch_base, track_check[t].decided.size(), lag, errs,
             1.0 / gen[t].ratio - 1.0);
    if (errs < 0)
      return;
    if (!$value$plusargs("trace_block=%d", block))
      block = 256;
    track_check[t].print_loop_summary(gen[t], lag, block);
    if ($value$plusargs("trace_from=%d", first) && $value$plusargs("trace_to=%d", last))
      track_check[t].print_loop_state(gen[t], lag, first, last);
    for (int i = 0; i < track_check[t].error_bits.size(); i++) begin
      first = track_check[t].error_bits[i] - 30 - 8;
      while (i + 1 < track_check[t].error_bits.size() && track_check[t].error_bits[i + 1] - track_check[t].error_bits[i] < 16)
        i++;
      last = track_check[t].error_bits[i] - 30 + 8;
      track_check[t].print_loop_state(gen[t], lag, first, last);
    end
  endfunction

  // ------------------------------------------------------------
  // Formatter port monitor
  // ------------------------------------------------------------

  logic         prev_valid;
  logic         prev_ready;
  logic [31:0]  prev_data;
  logic [2:0]   prev_track;
  logic [143:0] wbus_hist [2];

  always @(posedge clk_fmt) begin
    fmt_cycle++;
    for (int k = 0; k < 4; k++) begin
      if (afe_clk_stop[k])
        stop_high_cycles[k]++;
      else
        stop_high_cycles[k] = 0;
    end

    if (reset_done && (rst_n || test_mode) && fmt_cycle > reset_release_cycle + 3) begin
      if ($isunknown({fmt_valid, fmt_track, fmt_data, fmt_pair_parked, afe_clk_stop}))
        fail("unknown value on the formatter port");
      if ($isunknown(ring_out))
        fail("unknown value on ring_out");

      // valid holds its word until taken
      if (prev_valid && !prev_ready && fmt_cycle > reset_release_cycle + 5)
        if (!fmt_valid || fmt_data !== prev_data || fmt_track !== prev_track)
          fail("formatter port dropped or changed a word that was not taken");

      if (fmt_valid && fmt_ready) begin
        transfers++;
        track_check[fmt_track].take_word(fmt_data);
      end

      // write-data bus, exactly two registers
      if (fmt_cycle > reset_release_cycle + 8 && wbus_out !== wbus_hist[1])
        fail("wbus_out is not wbus_in of two clk_fmt cycles earlier");
    end
    else if (reset_done && !rst_n && fmt_valid !== 1'b0)
      fail("fmt_valid asserted in reset");

    prev_valid   = fmt_valid;
    prev_ready   = fmt_ready;
    prev_data    = fmt_data;
    prev_track   = fmt_track;
    wbus_hist[1] = wbus_hist[0];
    wbus_hist[0] = wbus_in;
  end

  always @(negedge clk_fmt)
    wbus_in = {rng.next(), rng.next(), 16'(rng.next())};

  // ------------------------------------------------------------
  // Ring monitor: a header leaves only five cycles after one entered
  // ------------------------------------------------------------

  logic [8:0] ring_in_hist [6];

  always @(negedge clk_ring) begin
    if (reset_done && rst_n && !in_reset && !quiet_ring && ring_out[8] && !ring_in_hist[4][8])
      fail($sformatf("ring_out header %03h with no header five cycles earlier", ring_out));
    for (int i = 5; i > 0; i--)
      ring_in_hist[i] = ring_in_hist[i-1];
    ring_in_hist[0] = ring_in;
  end

  // ------------------------------------------------------------
  // Ring access
  // ------------------------------------------------------------

  task automatic ring_lock();
    while (ring_busy)
      @(negedge clk_ring);
    ring_busy = 1;
  endtask

  task automatic ring_frame(input bit [1:0] cmd, input bit [3:0] hop, input bit [7:0] addr, input bit [7:0] data,
                            output bit [8:0] r0, output bit [8:0] r1, output bit [8:0] r2);
    ring_lock();
    @(negedge clk_ring);
    ring_in = {1'b1, cmd, 2'b00, hop};
    @(negedge clk_ring);
    ring_in = {1'b0, addr};
    @(negedge clk_ring);
    ring_in = {1'b0, data};
    @(negedge clk_ring);
    ring_in = 9'h000;
    repeat (2) @(negedge clk_ring);
    r0 = ring_out;
    @(negedge clk_ring);
    r1 = ring_out;
    @(negedge clk_ring);
    r2 = ring_out;
    ring_busy = 0;
  endtask

  task automatic ring_access(input int hop, input bit write, input bit [7:0] addr, input bit [7:0] wdata,
                             output bit [7:0] rdata, output bit err);
    bit [8:0] r0;
    bit [8:0] r1;
    bit [8:0] r2;
    bit [1:0] cmd;
    cmd = write ? 2'b10 : 2'b01;
    ring_frame(cmd, 4'(hop), addr, wdata, r0, r1, r2);
    if (r0 !== {1'b1, cmd, 1'b1, r0[4], 4'h0})
      fail($sformatf("ring %s hop %0d addr %02h: header back %03h", write ? "write" : "read", hop, addr, r0));
    if (r1 !== {1'b0, addr})
      fail($sformatf("ring hop %0d addr %02h: address symbol back %03h", hop, addr, r1));
    if (r2[8] !== 1'b0 || (write && r2[7:0] !== wdata))
      fail($sformatf("ring hop %0d addr %02h: data symbol back %03h", hop, addr, r2));
    rdata = r2[7:0];
    err   = r0[4];
  endtask

  task automatic ring_read(input int hop, input bit [7:0] addr, output bit [7:0] rdata);
    bit err;
    ring_access(hop, 0, addr, 8'h00, rdata, err);
    if (err)
      fail($sformatf("ring read hop %0d addr %02h returned err", hop, addr));
  endtask

  task automatic ring_write(input int hop, input bit [7:0] addr, input bit [7:0] wdata, output bit err);
    bit [7:0] rdata;
    ring_access(hop, 1, addr, wdata, rdata, err);
  endtask

  task automatic expect_read(input int hop, input bit [7:0] addr, input bit [7:0] want, input string what);
    bit [7:0] got;
    ring_read(hop, addr, got);
    if (got !== want)
      fail($sformatf("%s: hop %0d addr %02h reads %02h, expected %02h", what, hop, addr, got, want));
  endtask

  // track register write that keeps the held shadow
  task automatic set_track_reg(input int t, input bit [7:0] offset, input bit [7:0] value, output bit err);
    ring_write(t/2 + 1, 8'((t % 2) * 32) + offset, value, err);
    if (!err)
      note_held(t, offset, value);
  endtask

  function automatic void note_held(int t, bit [7:0] offset, bit [7:0] value);
    if (offset < 8'h0A) begin
      if (offset < fir_taps_seen)
        held[t].coef[offset] = int'($signed(value));
    end
    else if (offset == REG_LOOP_KP)
      held[t].kp = int'(value[3:0]);
    else if (offset == REG_LOOP_KI)
      held[t].ki = int'(value[3:0]);
    else if (offset == REG_GAIN_STEP)
      held[t].gain_step = int'(value[3:0]);
    else if (offset == REG_TA_THRESH)
      held[t].ta_thresh = int'(value);
  endfunction

  // held value of a track register as the ring reads it
  function automatic bit [7:0] held_reg(int t, bit [7:0] offset);
    if (offset < 8'h0A)
      return (offset < fir_taps_seen) ? 8'(held[t].coef[offset]) : 8'h00;
    else if (offset == REG_LOOP_KP)
      return 8'(held[t].kp);
    else if (offset == REG_LOOP_KI)
      return 8'(held[t].ki);
    else if (offset == REG_GAIN_STEP)
      return 8'(held[t].gain_step);
    else
      return 8'(held[t].ta_thresh);
  endfunction

  // a value in the usual range of a register that differs from the held one
  function automatic bit [7:0] fresh_value(int t, bit [7:0] offset);
    bit [7:0] value;
    do begin
      if (offset == 8'h00)
        value = 8'(rng.range(56, 72));
      else if (offset < 8'h0A)
        value = 8'(rng.range(-4, 4));
      else if (offset == REG_LOOP_KP)
        value = 8'(rng.range(6, 8));
      else if (offset == REG_TA_THRESH)
        value = 8'(rng.range(6, 14));
      else
        value = 8'(rng.range(4, 6));
    end while (value == held_reg(t, offset));
    return value;
  endfunction

  task automatic set_stop_bit(int k, bit value);
    bit err;
    bit [3:0] next;
    next = ring_stop_shadow;
    next[k] = value;
    ring_stop_shadow = next;
    ring_write(0, REG_STOP_REQ, {4'h0, next}, err);
    if (err)
      fail("STOP_REQ write returned err");
  endtask

  // ------------------------------------------------------------
  // Stop and restart of one pair
  // ------------------------------------------------------------

  task automatic raise_fmt_stop(int k);
    @(negedge clk_fmt);
    fmt_stop_req[k] = 1;
    stop_request_time[k] = $realtime;
    @(posedge clk_fmt);
    stop_armed[k] = fmt_ready && track_check[2*k].active;
    stop_history[k] = track_check[2*k].history.size();
  endtask

  // source: 0 formatter request, 1 ring request, 2 both, 3 a formatter
  // request withdrawn after one cycle, 4 a formatter request already raised
  task automatic stop_pair(int k, int source, int hold_cycles);
    int waited;
    int restarts_before;
    if (source == 0 || source == 2 || source == 3)
      raise_fmt_stop(k);
    if (source == 1 || source == 2)
      set_stop_bit(k, 1);
    if (source == 3) begin
      @(negedge clk_fmt);
      fmt_stop_req[k] = 0;
    end

    waited = 0;
    while (!fmt_pair_parked[k] && waited < stretch(12000, smp_per_fmt())) begin
      @(posedge clk_fmt);
      waited++;
    end
    if (!fmt_pair_parked[k]) begin
      fail($sformatf("pair %0d did not park", k));
      return;
    end
    if (!afe_clk_stop[k])
      fail($sformatf("pair %0d parked with afe_clk_stop low", k));
    if (source != 3)
      repeat (hold_cycles) @(posedge clk_fmt);
    restarts_before = restarts[k];

    // each source keeps the pair parked until both are withdrawn
    if (source == 2) begin
      @(negedge clk_fmt);
      fmt_stop_req[k] = 0;
      repeat (120) @(posedge clk_fmt);
      if (!fmt_pair_parked[k])
        fail($sformatf("pair %0d left PARKED with the ring request still set", k));
      set_stop_bit(k, 0);
    end
    else if (source == 1)
      set_stop_bit(k, 0);
    else if (source == 0 || source == 4) begin
      @(negedge clk_fmt);
      fmt_stop_req[k] = 0;
    end

    // The restart is taken from the falling edge, since a new request can
    // stop the pair again before a ring write that withdrew the old one has
    // returned. How soon depends on the ratio of the clock periods.
    waited = 0;
    while (restarts[k] == restarts_before && waited < 2000) begin
      @(posedge clk_fmt);
      waited++;
    end
    if (restarts[k] == restarts_before)
      fail($sformatf("pair %0d did not restart", k));
    else if (!afe_clk_stop[k] && fmt_pair_parked[k])
      fail($sformatf("pair %0d still parked after afe_clk_stop fell", k));
  endtask

  // quiesce crosses to clk_smp, the tracks stop and quiesce_done is
  // registered, and closed follows two clk_smp cycles later and crosses
  // back. That is more than five clk_smp and three clk_fmt cycles, of
  // which one clk_smp cycle is given up for edges that fall together.
  task automatic watch_stop_latency(int k);
    forever begin
      @(posedge afe_clk_stop[k]);
      if (stop_request_time[k] >= 0.0 && $realtime - stop_request_time[k] < 3.0 * fmt_period + 4.0 * smp_period)
        fail($sformatf("afe_clk_stop %0d rose %0.1f ns after the stop request, before the tracks could close",
                       k, $realtime - stop_request_time[k]));
      stop_request_time[k] = -1.0;
    end
  endtask

  // ------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------

  task automatic apply_reset(real low_ns);
    in_reset = 1;
    rst_n = 0;
    for (int t = 0; t < 8; t++) begin
      written_check(t);
      track_check[t].end_epoch();
      held[t] = rdc_default_settings();
    end
    ring_stop_shadow = 0;
    for (int k = 0; k < 4; k++) begin
      stop_armed[k] = 0;
      stop_request_time[k] = -1.0;
    end
    #(low_ns);
    rst_n = 1;
    reset_release_cycle = fmt_cycle;
    for (int t = 0; t < 8; t++)
      track_check[t].start_epoch(held[t]);
    in_reset = 0;
  endtask

  // ------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------

  task automatic wait_fmt(int cycles);
    repeat (cycles) @(posedge clk_fmt);
  endtask

  task automatic set_ready(bit value);
    @(negedge clk_fmt);
    fmt_ready = value;
  endtask

  task automatic random_ready(int cycles, int percent);
    repeat (cycles) begin
      @(negedge clk_fmt);
      fmt_ready = (rng.range(0, 99) < percent);
    end
  endtask

  // samples recorded since the current epoch of track t began
  function automatic int epoch_samples(int t);
    return track_check[t].history.size() - track_check[t].epoch_base;
  endfunction

  task automatic wait_epoch_samples(int samples);
    bit done;
    done = 0;
    while (!done) begin
      @(posedge clk_fmt);
      done = 1;
      for (int t = 0; t < 8; t++)
        if (epoch_samples(t) < samples)
          done = 0;
    end
  endtask

  // waits until every track has delivered the given number of words in its epoch
  task automatic wait_words(longint words, int limit_cycles);
    bit done;
    int waited;
    done = 0;
    waited = 0;
    limit_cycles = stretch(limit_cycles, smp_per_fmt());
    while (!done && waited < limit_cycles) begin
      @(posedge clk_fmt);
      waited++;
      done = 1;
      for (int t = 0; t < 8; t++)
        if (track_check[t].active && track_check[t].epoch_words < words)
          done = 0;
    end
    if (!done)
      fail($sformatf("tracks did not reach %0d words", words));
  endtask

  // ------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------

  // sustained load, then a full skid buffer meets a rising fmt_ready
  task automatic test_workload();
    longint earlier;
    longint gaps;
    int     burst;

    set_ready(0);
    wait_epoch_samples(start_window + 2700);
    if (fmt_valid !== 1'b1)
      fail("skid buffer empty after the buffers filled");

    earlier = transfers;
    gaps   = 0;
    burst  = 0;
    set_ready(1);
    repeat (1000) begin
      @(posedge clk_fmt);
      #0.1;
      if (!fmt_valid)
        gaps++;
    end
    $display("FIGURE fmt_words_per_kcycle %0d", transfers - earlier);
    if (transfers - earlier != 1000)
      fail($sformatf("%0d words in the first 1000 cycles, %0d cycles without a word", transfers - earlier, gaps));

    wait_fmt(3000);
    random_ready(3000, 70);
    set_ready(1);
    wait_fmt(400);
  endtask

  // each reset alone in mid-traffic, with an access in its first cycle
  task automatic test_reset();
    bit [8:0] r0;
    bit [8:0] r1;
    bit [8:0] r2;
    bit [7:0] value;
    int       order [4];

    set_ready(1);
    wait_words(12, 20000);

    // chip reset asserted between clock edges
    @(negedge clk_smp[2]);
    #(1.3 * smp_scale());
    in_reset = 1;
    apply_reset(real'(rng.range(30, 200)));
    quiet_ring = 1;
    fork
      begin
        // ring frame in the first clk_ring cycle: lost whole or served whole
        ring_frame(2'b01, 4'h0, REG_ID, 8'h00, r0, r1, r2);
        if (r0[8] && !(r0 === {1'b1, 2'b01, 1'b1, 1'b0, 4'h0} && r1 === {1'b0, REG_ID} && r2 === 9'h04B))
          fail($sformatf("ring frame in the first cycle after reset came back damaged: %03h %03h %03h", r0, r1, r2));
        $display("ring frame in the first cycle after reset: %s", r0[8] ? "served" : "not taken");
      end
      begin
        // stop request in the first clk_fmt cycle
        @(negedge clk_fmt);
        fmt_stop_req[0] = 1;
      end
    join
    repeat (8) @(negedge clk_ring);
    quiet_ring = 0;
    expect_read(0, REG_ID, 8'h4B, "ID after reset");
    wait (fmt_pair_parked[0]);
    wait_fmt(80);
    @(negedge clk_fmt);
    fmt_stop_req[0] = 0;
    wait (!afe_clk_stop[0]);
    wait_words(12, 30000);

    // pair resets through a stop, each followed by an access in its first cycle
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int j;
      int swap;
      j = rng.range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      int k;
      k = order[i];
      fork
        stop_pair(k, i % 3, rng.range(0, 200));
        begin
          @(posedge afe_clk_stop[k]);
          @(negedge afe_clk_stop[k]);
          fork
            begin
              ring_read(k + 1, REG_STATUS, value);
            end
            begin
              if (i == 1) begin
                @(negedge clk_fmt);
                fmt_stop_req[k] = 1;
              end
            end
          join
        end
      join
      if (i == 1) begin
        wait (fmt_pair_parked[k]);
        wait_fmt(70);
        @(negedge clk_fmt);
        fmt_stop_req[k] = 0;
        wait (!afe_clk_stop[k]);
      end
      wait_fmt(rng.range(100, 600));
    end
    wait_words(12, 30000);
    test_mode_reset();
  endtask

  // In test mode each synchronizer holds its raw reset inactive as well as
  // its output, so a chip reset leaves every domain running. test_mode
  // falls while a clk_smp chain cleared by that reset would still refill.
  task automatic test_mode_reset();
    longint words;
    words = 0;
    for (int t = 0; t < 8; t++)
      if (track_check[t].epoch_words > words)
        words = track_check[t].epoch_words;
    @(negedge clk_fmt);
    test_mode = 1;
    wait_fmt(8);
    rst_n = 0;
    #(real'(rng.range(100, 300)));
    rst_n = 1;
    #(real'(rng.range(20, 80)) * smp_scale());
    test_mode = 0;
    wait_words(words + 8, 30000);
  endtask

  // every pair stopped four times in random order under load
  task automatic test_stop_restart();
    int plan [$];
    int busy [4];
    int source;

    set_ready(1);
    wait_words(4, 20000);

    // threshold 0 from the first restart on, so that a residual surviving
    // a pair reset flags the first bits after it
    for (int t = 0; t < 8; t++) begin
      bit err;
      set_track_reg(t, REG_TA_THRESH, 8'h00, err);
    end
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 4; n++)
        plan.push_back(k);
    for (int i = plan.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = rng.range(0, i);
      swap = plan[i];
      plan[i] = plan[j];
      plan[j] = swap;
    end

    foreach (plan[i]) begin
      int k;
      k = plan[i];
      while (busy[k])
        @(posedge clk_fmt);
      busy[k] = 1;
      source = rng.range(0, 3);
      fork
        automatic int kk = k;
        automatic int ss = source;
        begin
          stop_pair(kk, ss, rng.range(0, 300));
          busy[kk] = 0;
        end
      join_none
      wait_fmt(rng.range(50, 900));
    end
    while (busy[0] || busy[1] || busy[2] || busy[3])
      @(posedge clk_fmt);
    wait_words(4, 20000);
    overflow_credit_check();
    expect_clear_overflow();
    for (int k = 0; k < 4; k++)
      expect_read(0, REG_DISCARD + 8'(k), 8'h00, "DISCARD after drains with fmt_ready high");
  endtask

  // every buffer overflows with fmt_ready low: the words ahead of each gap
  // are the 256 buffered ones plus those the port held, eight in all
  task automatic overflow_credit_check();
    longint delivered [8];
    longint held_words;
    bit [7:0] value;

    set_ready(0);
    wait_fmt(2);
    for (int t = 0; t < 8; t++) begin
      delivered[t] = track_check[t].epoch_words;
      track_check[t].gaps = 0;
      track_check[t].allow_gap = 1;
    end
    wait_fmt(int'((start_window + 5400) * smp_period / fmt_period));
    ring_read(0, REG_OVERFLOW, value);
    if (value !== 8'hFF)
      fail($sformatf("OVERFLOW reads %02h with every buffer full", value));
    set_ready(1);
    wait_fmt(5000);

    held_words = 0;
    for (int t = 0; t < 8; t++) begin
      longint ahead;
      ahead = track_check[t].gap_at - delivered[t];
      if (track_check[t].gaps != 1)
        fail($sformatf("track %0d shows %0d gaps after the overflow", t, track_check[t].gaps));
      else if (ahead < 256 || ahead > 264)
        fail($sformatf("track %0d: %0d words ahead of the gap", t, ahead));
      else
        held_words += ahead - 256;
      track_check[t].allow_gap = 0;
    end
    $display("words held by the formatter port with fmt_ready low: %0d", held_words);
    if (held_words != 8)
      fail($sformatf("the formatter port held %0d words, not 8", held_words));
  endtask

  task automatic expect_clear_overflow();
    bit err;
    ring_write(0, REG_OVERFLOW, 8'h0F, err);
    expect_read(0, REG_OVERFLOW, 8'hF0, "OVERFLOW after clearing bits 3:0");
    ring_write(0, REG_OVERFLOW, 8'hF0, err);
    expect_read(0, REG_OVERFLOW, 8'h00, "OVERFLOW after clearing bits 7:4");
  endtask

  // overflow of every buffer, flags read and cleared over the ring
  task automatic test_overflow();
    bit [7:0] value;
    bit       err;

    set_ready(1);
    wait_words(4, 20000);
    overflow_credit_check();
    expect_clear_overflow();
    for (int k = 0; k < 4; k++)
      expect_read(0, REG_DISCARD + 8'(k), 8'h00, "DISCARD after drains with fmt_ready high");

    // stops of every pair while the port is blocked run into the drain
    // bound, and round robin leaves words of every pair in the port
    set_ready(0);
    wait_fmt(600);
    fork
      stop_pair(0, 0, 10);
      stop_pair(1, 0, 10);
      stop_pair(2, 0, 10);
      stop_pair(3, 0, 10);
      begin
        wait_fmt(2600);
        for (int k = 0; k < 4; k++)
          if (fmt_pair_parked[k])
            fail($sformatf("pair %0d parked while its words were still held by the port", k));
        set_ready(1);
      end
    join
    for (int k = 0; k < 4; k++) begin
      ring_read(0, REG_DISCARD + 8'(k), value);
      $display("DISCARD%0d after the drain bound: %0d", k, value);
      if (value == 0)
        fail($sformatf("DISCARD%0d is zero after a drain that hit the bound", k));
      ring_write(0, REG_DISCARD + 8'(k), 8'h00, err);
      expect_read(0, REG_DISCARD + 8'(k), 8'h00, $sformatf("DISCARD%0d after a write", k));
    end
    wait_words(8, 20000);
  endtask

  // every register of the controller and the stations
  task automatic test_registers();
    bit [7:0] value;
    bit       err;
    bit [8:0] r0;
    bit [8:0] r1;
    bit [8:0] r2;
    bit [7:0] pattern;

    set_ready(1);
    repeat (4) @(negedge clk_ring);
    expect_read(0, REG_ID, 8'h4B, "ID");
    ring_write(0, REG_ID, 8'h00, err);
    expect_read(0, REG_ID, 8'h4B, "ID after a write");
    expect_read(0, REG_STOP_REQ, 8'h00, "STOP_REQ after reset");
    expect_read(0, REG_PARKED, 8'h00, "PARKED while running");
    expect_read(0, REG_OVERFLOW, 8'h00, "OVERFLOW after reset");
    for (int k = 0; k < 4; k++)
      expect_read(0, REG_DISCARD + 8'(k), 8'h00, "DISCARD after reset");
    expect_read(0, 8'h03, 8'h00, "unmapped controller address");
    expect_read(0, 8'h09, 8'h00, "unmapped controller address");
    expect_read(0, 8'hFF, 8'h00, "unmapped controller address");
    ring_write(0, 8'h03, 8'h5A, err);
    if (err)
      fail("write to an unmapped address returned err");

    // a frame past the last station comes back unowned
    ring_frame(2'b01, 4'h5, REG_ID, 8'h00, r0, r1, r2);
    if (r0 !== {1'b1, 2'b01, 1'b0, 1'b0, 4'h0})
      fail($sformatf("hop 5 frame came back as %03h", r0));
    ring_frame(2'b10, 4'h9, 8'h00, 8'h33, r0, r1, r2);
    if (r0 !== {1'b1, 2'b10, 1'b0, 1'b0, 4'h4} || r2 !== 9'h033)
      fail($sformatf("hop 9 frame came back as %03h %03h %03h", r0, r1, r2));
    unowned_frames();

    probe_fir_taps();

    // station registers of every track
    for (int t = 0; t < 8; t++) begin
      int hop;
      bit [7:0] base;
      hop  = t/2 + 1;
      base = 8'((t % 2) * 32);
      expect_read(hop, base + REG_COEF, 8'h40, "COEF0 reset value");
      for (int i = 1; i < 10; i++)
        expect_read(hop, base + 8'(i), 8'h00, "COEF reset value");
      expect_read(hop, base + REG_LOOP_KP, 8'h07, "LOOP_KP reset value");
      expect_read(hop, base + REG_LOOP_KI, 8'h05, "LOOP_KI reset value");
      expect_read(hop, base + REG_GAIN_STEP, 8'h05, "GAIN_STEP reset value");
      expect_read(hop, base + REG_TA_THRESH, 8'h08, "TA_THRESH reset value");
      for (int a = 8'h10; a <= 8'h14; a++)
        expect_read(hop, base + 8'(a), 8'h00, "LOAD register reset value");
      ring_read(hop, base + REG_STATUS, value);
      if (value[2:0] !== 3'b001)
        fail($sformatf("track %0d STATUS %02h after the first load", t, value));

      for (int i = 0; i < 10; i++) begin
        pattern = 8'(rng.range(0, 255));
        ring_write(hop, base + 8'(i), pattern, err);
        if (err)
          fail("COEF write refused");
        expect_read(hop, base + 8'(i), (i < fir_taps_seen) ? pattern : 8'h00, "COEF read back");
        ring_write(hop, base + 8'(i), (i == 0) ? 8'h40 : 8'h00, err);
      end
      ring_write(hop, base + REG_LOOP_KP, 8'hA9, err);
      expect_read(hop, base + REG_LOOP_KP, 8'h09, "LOOP_KP read back");
      ring_write(hop, base + REG_LOOP_KI, 8'h5C, err);
      expect_read(hop, base + REG_LOOP_KI, 8'h0C, "LOOP_KI read back");
      ring_write(hop, base + REG_GAIN_STEP, 8'h33, err);
      expect_read(hop, base + REG_GAIN_STEP, 8'h03, "GAIN_STEP read back");
      ring_write(hop, base + REG_TA_THRESH, 8'hC5, err);
      expect_read(hop, base + REG_TA_THRESH, 8'hC5, "TA_THRESH read back");
      ring_write(hop, base + REG_LOOP_KP, 8'h07, err);
      ring_write(hop, base + REG_LOOP_KI, 8'h05, err);
      ring_write(hop, base + REG_GAIN_STEP, 8'h05, err);
      ring_write(hop, base + REG_TA_THRESH, 8'h08, err);

      // read-only and unmapped station addresses
      for (int a = 8'h10; a <= 8'h15; a++) begin
        ring_write(hop, base + 8'(a), 8'hFF, err);
        if (err)
          fail("write to a read-only station register returned err");
      end
      for (int a = 8'h10; a <= 8'h14; a++)
        expect_read(hop, base + 8'(a), 8'h00, "LOAD register after a write");
      expect_read(hop, base + 8'h0E, 8'h00, "unmapped station address");
      expect_read(hop, base + 8'h1F, 8'h00, "unmapped station address");
    end
    expect_read(1, 8'h40, 8'h00, "unmapped station address");
    expect_read(4, 8'hC0, 8'h00, "unmapped station address");

    // STOP_REQ and PARKED over the ring
    set_stop_bit(2, 1);
    expect_read(0, REG_STOP_REQ, 8'h04, "STOP_REQ read back");
    wait (fmt_pair_parked[2]);
    wait_fmt(20);
    expect_read(0, REG_PARKED, 8'h04, "PARKED with pair 2 parked");
    ring_read(3, REG_STATUS, value);
    set_stop_bit(2, 0);
    wait (!afe_clk_stop[2]);
    wait_fmt(20);
    expect_read(0, REG_PARKED, 8'h00, "PARKED after the restart");

    // frames back to back
    back_to_back();
    wait_words(20, 30000);
  endtask

  // commands 00 and 11 reach each element with hop 0 and pass unanswered,
  // and their data symbol writes nothing
  task automatic unowned_frames();
    bit [8:0] r0;
    bit [8:0] r1;
    bit [8:0] r2;
    bit [7:0] addr;
    for (int hop = 0; hop < 5; hop++)
      for (int i = 0; i < 2; i++) begin
        bit [1:0] cmd;
        cmd  = (i == 0) ? 2'b00 : 2'b11;
        addr = (hop == 0) ? REG_STOP_REQ : REG_LOOP_KP;
        ring_frame(cmd, 4'(hop), addr, 8'h0F, r0, r1, r2);
        if (r0 !== {1'b1, cmd, 2'b00, 4'h0} || r1 !== {1'b0, addr} || r2 !== 9'h00F)
          fail($sformatf("command %0b frame for hop %0d came back as %03h %03h %03h", cmd, hop, r0, r1, r2));
      end
    expect_read(0, REG_STOP_REQ, 8'h00, "STOP_REQ after unowned frames");
    for (int hop = 1; hop < 5; hop++)
      expect_read(hop, REG_LOOP_KP, 8'h07, "LOOP_KP after unowned frames");
  endtask

  // FIR_TAPS from the taps of track 0 that hold a value, restored before any load
  task automatic probe_fir_taps();
    bit [7:0] value;
    bit       err;
    fir_taps_seen = 10;
    for (int i = 9; i >= 6; i--) begin
      ring_write(1, 8'(i), 8'h01, err);
      ring_read(1, 8'(i), value);
      if (value == 8'h00)
        fir_taps_seen = i;
      ring_write(1, 8'(i), 8'h00, err);
    end
    $display("FIR taps seen over the ring: %0d", fir_taps_seen);
  endtask

  // symbols sent with no gap, and what comes back five cycles later
  task automatic ring_burst(input bit [8:0] sent [$], output bit [8:0] got [$]);
    got.delete();
    ring_lock();
    fork
      foreach (sent[i]) begin
        @(negedge clk_ring);
        ring_in = sent[i];
        if (i == 0)
          -> burst_started;
      end
      begin
        @(negedge clk_ring);
        repeat (5) @(negedge clk_ring);
        repeat (sent.size()) begin
          got.push_back(ring_out);
          @(negedge clk_ring);
        end
      end
    join
    ring_in = 9'h000;
    ring_busy = 0;
  endtask

  task automatic back_to_back();
    bit [8:0] sent [$];
    bit [8:0] got [$];
    bit [8:0] want [$];
    sent = '{ {1'b1, 2'b01, 2'b00, 4'h0}, {1'b0, REG_ID},   9'h000,
              {1'b1, 2'b01, 2'b00, 4'h2}, {1'b0, 8'h2A},    9'h000,
              {1'b1, 2'b01, 2'b00, 4'h4}, {1'b0, 8'h00},    9'h000,
              {1'b1, 2'b00, 2'b00, 4'h3}, {1'b0, 8'h77},    9'h055 };
    want = '{ {1'b1, 2'b01, 2'b10, 4'h0}, {1'b0, REG_ID},   9'h04B,
              {1'b1, 2'b01, 2'b10, 4'h0}, {1'b0, 8'h2A},    9'h007,
              {1'b1, 2'b01, 2'b10, 4'h0}, {1'b0, 8'h00},    9'h040 };
    ring_burst(sent, got);
    foreach (want[i])
      if (got[i] !== want[i])
        fail($sformatf("back-to-back frame symbol %0d came back %03h, expected %03h", i, got[i], want[i]));
  endtask

  // Steps of the read signal's phase drive the interpolator phase across
  // the forward wrap and then down to its floor at 0. Each step is 0.3 bit,
  // so that the loop follows it in its own direction rather than across the
  // half-bit point, and eight in a row span the phase range of 2.0. The
  // sample and bit rates are equal, so no drift works against the steps.
  task automatic test_phase_steps();
    longint floors;
    longint wraps;
    set_ready(1);
    wait_words(23200 / 16, 300000);
    floors = 0;
    wraps  = 0;
    for (int t = 0; t < 8; t++)
      if (track_check[t].candidates.size() > 0) begin
        floors += track_check[t].candidates[0].model.phase_floor_count;
        wraps  += track_check[t].candidates[0].model.phase_wrap_count;
      end
    $display("phase held at 0 in %0d cycles, wrapped forward %0d times", floors, wraps);
    if (floors == 0 || wraps == 0)
      fail("phase steps did not reach both ends of the phase range");
  endtask

  // long runs at 0.1 % and 1 % offset
  task automatic test_offsets();
    int bits;
    set_ready(1);
    if (!$value$plusargs("bits=%d", bits))
      bits = 50000;
    wait_words(bits / 16, 400000);
  endtask

  // half-sample phase without asperity, and an injected asperity
  task automatic test_asperity();
    int     errs;
    longint lag;
    longint first_bit;
    longint last_bit;
    int     flagged_in;
    int     flagged_out;

    set_ready(1);
    wait_words(5600 / 16, 200000);
    for (int t = 0; t < 8; t++) begin
      if (track_check[t].decided.size() < 4000) begin
        fail($sformatf("track %0d too short for the asperity check", t));
        continue;
      end
      errs = track_check[t].check_written(gen[t], 2000, lag);
      flagged_in = 0;
      flagged_out = 0;
      first_bit = gen[t].bit_at_sample(gen[t].asperity_start) - lag - 48;
      last_bit  = gen[t].bit_at_sample(gen[t].asperity_end) - lag + 48;
      for (int i = 2000; i < track_check[t].flags.size(); i++)
        if (track_check[t].flags[i]) begin
          if (gen[t].asperity_start >= 0 && i >= first_bit && i <= last_bit)
            flagged_in++;
          else
            flagged_out++;
        end
      $display("track %0d: %0d flags in the asperity, %0d elsewhere after lock, %0d bit errors after lock", t, flagged_in, flagged_out, errs);
      if (flagged_out != 0)
        fail($sformatf("track %0d: %0d erasure flags where there is no asperity", t, flagged_out));
      if (gen[t].asperity_start >= 0 && flagged_in < 100)
        fail($sformatf("track %0d: only %0d bits flagged in the asperity", t, flagged_in));
      if (gen[t].asperity_start < 0 && (errs < 0 || errs * 1000 > track_check[t].decided.size() - 2000))
        fail($sformatf("track %0d: %0d bit errors at half-sample phase", t, errs));
    end
  endtask

  // datapath registers written and committed under load
  task automatic test_commit();
    int        order [8];
    bit [39:0] load_before [8];
    bit [39:0] load_after;

    // The COMMIT burst reads STATUS at least every second frame, so a mark
    // in flight for 45 outputs must outlast two frames at these periods.
    if (45.0 * smp_period <= 6.0 * ring_period)
      fail($sformatf("a mark in flight lasts %0.1f ns, shorter than the %0.1f ns between STATUS reads",
                     45.0 * smp_period, 6.0 * ring_period));
    set_ready(1);
    repeat (4) @(negedge clk_ring);
    probe_fir_taps();
    wait_words(10, 20000);
    order = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int i = 7; i > 0; i--) begin
      int j;
      int swap;
      j = rng.range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int n = 0; n < 16; n++) begin
      commit_track((n < 8) ? order[n] : rng.range(0, 7), 1);
      wait_fmt(rng.range(0, 300));
    end
    wait_words(track_check[0].epoch_words + 6, 20000);
    for (int t = 0; t < 8; t++)
      if (track_check[t].marks_read.size() != 0)
        fail($sformatf("track %0d: %0d marks not reached by the model", t, track_check[t].marks_read.size()));
    $display("writes refused while a load was pending: %0d", refusals);
    if (refusals == 0)
      fail("no write met a pending load");

    // a stop of every pair leaves the LOAD registers as they are
    for (int t = 0; t < 8; t++)
      read_load_registers(t, load_before[t]);
    fork
      stop_pair(0, 0, 20);
      stop_pair(1, 0, 20);
      stop_pair(2, 0, 20);
      stop_pair(3, 0, 20);
    join
    wait_words(4, 20000);
    for (int t = 0; t < 8; t++) begin
      read_load_registers(t, load_after);
      if (load_after != load_before[t])
        fail($sformatf("track %0d LOAD registers %010h after a stop, %010h before", t, load_after, load_before[t]));
    end
  endtask

  // LOAD_WORD, LOAD_BIT and LOAD_SAMPLE of one track, low byte first
  task automatic read_load_registers(input int t, output bit [39:0] value);
    bit [8:0] burst [$];
    bit [8:0] reply [$];
    for (int a = 0; a < 5; a++) begin
      burst.push_back({1'b1, 2'b01, 2'b00, 4'(t/2 + 1)});
      burst.push_back({1'b0, 8'((t % 2) * 32) + REG_LOAD_WORD + 8'(a)});
      burst.push_back(9'h000);
    end
    ring_burst(burst, reply);
    for (int a = 0; a < 5; a++)
      value[8*a +: 8] = reply[3*a + 2][7:0];
  endtask

  task automatic random_settings(int t);
    bit err;
    for (int i = 0; i < fir_taps_seen; i++) begin
      if (rng.range(0, 2) != 0)
        continue;
      if (i == 0)
        set_track_reg(t, 8'(i), 8'(rng.range(56, 72)), err);
      else
        set_track_reg(t, 8'(i), 8'(rng.range(-4, 4)), err);
      if (err)
        fail($sformatf("track %0d COEF%0d write refused with no load pending", t, i));
    end
    set_track_reg(t, REG_LOOP_KP, 8'(rng.range(6, 8)), err);
    set_track_reg(t, REG_LOOP_KI, 8'(rng.range(4, 6)), err);
    set_track_reg(t, REG_GAIN_STEP, 8'(rng.range(4, 6)), err);
    set_track_reg(t, REG_TA_THRESH, 8'(rng.range(6, 14)), err);
  endtask

  // writes, COMMIT, then the mark position read back for the model
  task automatic commit_track(int t, bit new_values);
    bit [7:0] low;
    bit [7:0] high;
    bit [7:0] low2;
    bit [7:0] high2;
    bit [7:0] word_low;
    bit [7:0] word_high;
    bit [7:0] bit_index;
    bit [7:0] status;
    bit [15:0] sample;
    bit [8:0]  burst [$];
    bit [8:0]  reply [$];
    int        polls;
    int        hop;
    bit [7:0]  base;
    int        other;
    bit [7:0]  other_base;
    bit [7:0]  probes [$];
    bit [7:0]  values [$];
    int        frame_kind [13];
    int        probe;
    int        busy_reads;
    rdc_settings_t loaded;

    hop  = t/2 + 1;
    base = 8'((t % 2) * 32);
    if (new_values)
      random_settings(t);
    loaded = held[t];
    track_check[t].hold++;

    // COMMIT, then writes to the other track while the load is pending, and
    // reads of STATUS while the mark is in flight. Each write gives one
    // register of the other track a new value, so a refused write that
    // lands shows in the read-back.
    other      = t ^ 1;
    other_base = 8'((other % 2) * 32);
    probes.delete();
    for (int i = 0; i < fir_taps_seen; i++)
      probes.push_back(8'(i));
    probes.push_back(REG_LOOP_KP);
    probes.push_back(REG_LOOP_KI);
    probes.push_back(REG_GAIN_STEP);
    probes.push_back(REG_TA_THRESH);
    for (int i = probes.size() - 1; i > 0; i--) begin
      int j;
      bit [7:0] swap;
      j = rng.range(0, i);
      swap = probes[i];
      probes[i] = probes[j];
      probes[j] = swap;
    end
    while (probes.size() > 7)
      void'(probes.pop_back());
    values.delete();
    foreach (probes[i])
      values.push_back(fresh_value(other, probes[i]));

    // The load freezes the held values while frames 1 to 3 pass the
    // station, and the mark is in flight from about frame 2 to frame 6.
    // Kinds: 0 COMMIT, 1 write to the other track, 2 read of STATUS.
    //              frame  0  1  2  3  4  5  6  7  8  9 10 11 12
    frame_kind = '{0, 1, 1, 1, 2, 2, 1, 2, 1, 2, 1, 2, 1};
    burst.delete();
    probe = 0;
    foreach (frame_kind[n]) begin
      if (frame_kind[n] == 0) begin
        burst.push_back({1'b1, 2'b10, 2'b00, 4'(hop)});
        burst.push_back({1'b0, base + REG_COMMIT});
        burst.push_back(9'h001);
      end
      else if (frame_kind[n] == 1) begin
        burst.push_back({1'b1, 2'b10, 2'b00, 4'(hop)});
        burst.push_back({1'b0, other_base + probes[probe]});
        burst.push_back({1'b0, values[probe]});
        probe++;
      end
      else begin
        burst.push_back({1'b1, 2'b01, 2'b00, 4'(hop)});
        burst.push_back({1'b0, base + REG_STATUS});
        burst.push_back(9'h000);
      end
    end
    ring_burst(burst, reply);

    busy_reads = 0;
    probe = 0;
    foreach (frame_kind[n]) begin
      if (reply[3*n][8] !== 1'b1 || reply[3*n][5] !== 1'b1)
        fail($sformatf("track %0d: frame %0d of the COMMIT burst came back %03h", t, n, reply[3*n]));
      else if (frame_kind[n] == 2) begin
        status = reply[3*n + 2][7:0];
        if (reply[3*n][4] || status[0] !== 1'b1)
          fail($sformatf("track %0d: STATUS read %03h %02h while a COMMIT was served", t, reply[3*n], status));
        if (status[2])
          busy_reads++;
      end
      else if (reply[3*n][4])
        refusals++;
      else if (frame_kind[n] == 1)
        note_held(other, probes[probe], values[probe]);
      if (frame_kind[n] == 1)
        probe++;
    end

    // the other track's registers hold exactly the writes that were accepted
    burst.delete();
    foreach (probes[i]) begin
      burst.push_back({1'b1, 2'b01, 2'b00, 4'(hop)});
      burst.push_back({1'b0, other_base + probes[i]});
      burst.push_back(9'h000);
    end
    ring_burst(burst, reply);
    foreach (probes[i])
      if (reply[3*i + 2] !== {1'b0, held_reg(other, probes[i])})
        fail($sformatf("track %0d register %02h reads %03h after the COMMIT burst of track %0d, expected %02h",
                       other, probes[i], reply[3*i + 2], t, held_reg(other, probes[i])));

    polls = 0;
    forever begin
      ring_read(hop, base + REG_LOAD_SMP, low);
      ring_read(hop, base + REG_LOAD_SMP + 8'd1, high);
      if ({high, low} != last_mark_sample[t][15:0]) begin
        ring_read(hop, base + REG_LOAD_SMP, low2);
        ring_read(hop, base + REG_LOAD_SMP + 8'd1, high2);
        if (low2 == low && high2 == high)
          break;
      end
      polls++;
      if (polls > 200) begin
        fail($sformatf("track %0d: LOAD_SAMPLE never changed after COMMIT", t));
        track_check[t].release_hold();
        return;
      end
    end
    sample = {high, low};
    last_mark_sample[t] = sample;
    ring_read(hop, base + REG_LOAD_WORD, word_low);
    ring_read(hop, base + REG_LOAD_WORD + 8'd1, word_high);
    ring_read(hop, base + REG_LOAD_BIT, bit_index);
    ring_read(hop, base + REG_STATUS, status);
    if (status[2:0] !== 3'b001)
      fail($sformatf("track %0d STATUS %02h after the mark completed", t, status));

    // the mark is in flight for at least 45 valid outputs, which the
    // back-to-back reads of STATUS cannot miss
    if (busy_reads == 0)
      fail($sformatf("track %0d: STATUS[2] never read 1 while the mark was in flight", t));
    else
      marks_seen_busy++;
    track_check[t].add_mark(longint'(sample), loaded, longint'({word_high, word_low}), int'(bit_index[3:0]));
    track_check[t].release_hold();
  endtask

  // A COMMIT that reaches the station 0.5 to 8 ns after the stop controller
  // registers quiesce. The loader then sees quiesce no later than the commit
  // and must start no load before the pair reset, so no later frame may find
  // the station frozen, by STATUS[1] or by a refused write of a held value.
  task automatic commit_at_stop(int t);
    int       k;
    int       hop;
    bit [7:0] base;
    bit [8:0] burst [$];
    bit [8:0] reply [$];
    real      commit_edge;

    k    = t / 2;
    hop  = k + 1;
    base = 8'((t % 2) * 32);
    burst = '{{1'b1, 2'b10, 2'b00, 4'(hop)}, {1'b0, base + REG_COMMIT}, 9'h001};
    for (int n = 1; n < 6; n++) begin
      if (n % 2) begin
        burst.push_back({1'b1, 2'b01, 2'b00, 4'(hop)});
        burst.push_back({1'b0, base + REG_STATUS});
        burst.push_back(9'h000);
      end
      else begin
        burst.push_back({1'b1, 2'b10, 2'b00, 4'(hop)});
        burst.push_back({1'b0, base + REG_TA_THRESH});
        burst.push_back({1'b0, 8'(held[t].ta_thresh)});
      end
    end

    // The COMMIT's data symbol leaves on the third falling clk_ring edge, and
    // the station at hop h registers it h + 0.5 cycles later.
    fork
      ring_burst(burst, reply);
      begin
        @(burst_started);
        commit_edge = $realtime + (2.5 + real'(hop)) * ring_period;
        #(commit_edge - $realtime - 1.5 * fmt_period - 0.5);
        raise_fmt_stop(k);
      end
    join

    if (reply[0][5:4] !== 2'b10)
      fail($sformatf("track %0d: COMMIT ahead of the stop came back %03h", t, reply[0]));
    for (int n = 1; n < 6; n++) begin
      if (reply[3*n][5:4] !== 2'b10)
        fail($sformatf("track %0d: frame %0d after a COMMIT under quiesce came back %03h, the station was frozen",
                       t, n, reply[3*n]));
      else if (n % 2 && reply[3*n + 2][1] !== 1'b0)
        fail($sformatf("track %0d: STATUS %02h in frame %0d, a load started under quiesce",
                       t, reply[3*n + 2][7:0], n));
    end
    stop_pair(k, 4, rng.range(0, 100));
  endtask

  // ------------------------------------------------------------
  // COMMIT timed against the packer
  // ------------------------------------------------------------

  // history index of the n-th clk_smp edge of pair k after a time to come
  function automatic int edge_after(int k, real when, int n);
    return track_check[2*k].history.size() - 1 + int'($floor((when - smp_edge_time[k]) / smp_period)) + n;
  endfunction

  // waits for a track that runs with its start found and no word held back
  task automatic wait_aligned(int t);
    int waited;
    int limit;
    waited = 0;
    limit = stretch(20000, smp_per_fmt());
    while ((track_check[t].candidates.size() != 1 || track_check[t].epoch_words < 3 || track_check[t].waiting.size() != 0)
           && waited < limit) begin
      @(posedge clk_fmt);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("track %0d did not line up with the model after a restart", t));
  endtask

  // A single COMMIT frame is written at ring edge X. The load request then
  // crosses back on the next two ring edges, the station freezes at X + 3
  // and the acknowledge needs two clk_smp edges (e1, e2). The load ends in
  // the cycle after e2, mark_q is set at e3 and e4 takes the marked sample.
  function automatic real freeze_edge(real header_time, int hop);
    return header_time + (5.5 + real'(hop)) * ring_period;
  endfunction

  task automatic commit_frame(int t);
    bit [8:0] burst [$];
    bit [8:0] reply [$];
    burst = '{{1'b1, 2'b10, 2'b00, 4'(t/2 + 1)}, {1'b0, 8'((t % 2) * 32) + REG_COMMIT}, 9'h001};
    ring_burst(burst, reply);
    if (reply[0][5:4] !== 2'b10)
      fail($sformatf("track %0d: timed COMMIT came back %03h", t, reply[0]));
  endtask

  // Outputs the interpolator skips over the next samples, from the phase
  // and frequency of the aligned model. Each skip takes one from the
  // distance between the packed bits and the marked bit.
  function automatic int skips_ahead(int t, int samples);
    rdc_track_model m;
    longint step;
    m = track_check[t].candidates[0].model;
    step = m.freq >>> 8;
    if (step <= 0)
      return 0;
    return int'((m.tau + longint'(samples) * step) / 65536) - int'(m.tau / 65536);
  endfunction

  // An untimed mark gives the distance from the bits packed before the
  // frame to the marked bit, and confirms the handshake timing.
  task automatic measure_mark_lead(int t);
    int        k;
    int        now_index;
    int        mark_index;
    int        start;
    int        skips;
    longint    bits_now;
    bit [39:0] load_before;
    bit [39:0] load_after;

    k = t / 2;
    wait_aligned(t);
    read_load_registers(t, load_before);
    track_check[t].hold++;
    @(negedge clk_ring);
    #1;
    now_index  = track_check[t].history.size() - 1;
    bits_now   = track_check[t].model_bits_after(now_index);
    mark_index = edge_after(k, freeze_edge($realtime - 1.0 + ring_period, k + 1), 4);
    skips      = skips_ahead(t, mark_index + 8 - now_index);
    commit_frame(t);
    repeat (stretch(16, smp_per_ring())) @(negedge clk_ring);
    read_load_registers(t, load_after);
    if (load_after == load_before || bits_now < 0)
      fail($sformatf("track %0d: no mark after a timed COMMIT", t));
    else begin
      start = track_check[t].candidates[0].start;
      if (start + int'(load_after[39:24]) != mark_index)
        handshake_misses++;
      lead_low  = int'(16 * longint'(load_after[15:0]) + longint'(load_after[19:16]) - bits_now)
                  - (start + int'(load_after[39:24]) - now_index) + skips;
      lead_high = lead_low;
      last_mark_sample[t] = {16'h0, load_after[39:24]};
      track_check[t].add_mark(longint'(load_after[39:24]), held[t], longint'(load_after[15:0]), int'(load_after[19:16]));
      $display("track %0d: mark %0d bits ahead of the marked sample, sample %0d expected at %0d", t, lead_low,
               start + int'(load_after[39:24]), mark_index);
    end
    track_check[t].release_hold();
  endtask

  // Bit of a mark at this history index, from a copy of the aligned model
  // run over the samples recorded so far. The marked gain output k becomes
  // bit k + 30. Also gives the history index where output k was made.
  function automatic longint marked_bit(int t, int mark_index, output int output_index);
    rdc_track_model copy;
    rdc_candidate   c;
    c = track_check[t].candidates[0];
    copy = new c.model;
    copy.add_mark(longint'(mark_index - c.start), held[t]);
    for (int n = c.next; n < track_check[t].history.size(); n++) begin
      copy.step(track_check[t].history[n]);
      foreach (copy.mark_delay[i])
        if (copy.mark_delay[i] != 0) begin
          output_index = n;
          return copy.output_count - 1 + 30;
        end
    end
    output_index = -1;
    return -1;
  endfunction

  // The mark lands on the last bit of the word at which a stop takes
  // effect, so the track holds mark_done with its gate closed until the
  // pair reset. The LOAD registers must then keep the record through the
  // restart. The held values are committed again, so the words do not
  // depend on where the mark falls. A mark that misses bit 15 is left to
  // complete. The distance to the marked bit changes by one with the place
  // of the interpolator's skipped outputs, so each try picks one of the
  // distances seen so far.
  task automatic mark_on_stop_word(int t, output bit hit);
    int        k;
    int        now_index;
    int        mark_index;
    int        output_index;
    int        start;
    int        lead;
    int        skips;
    longint    bits_now;
    longint    mark_bit;
    bit        stopping;
    real       header_time;
    bit [39:0] load_before;
    bit [39:0] load_stop;
    bit [39:0] load_after;
    longint    words;

    k = t / 2;
    hit = 0;
    wait_aligned(t);
    read_load_registers(t, load_before);
    set_ready(0);
    track_check[t].hold++;

    // header at the ring edge whose mark should reach bit 15
    lead = rng.range(lead_low, lead_high);
    for (int tries = 0; tries < 64; tries++) begin
      @(negedge clk_ring);
      #1;
      header_time = $realtime - 1.0 + ring_period;
      now_index   = track_check[t].history.size() - 1;
      bits_now    = track_check[t].model_bits_after(now_index);
      mark_index  = edge_after(k, freeze_edge(header_time, k + 1), 4);
      if (bits_now < 0)
        continue;
      skips = skips_ahead(t, mark_index + 8 - now_index);
      if ((bits_now + mark_index - now_index + lead - skips) % 16 == 15)
        break;
    end
    commit_frame(t);

    // The marked bit is packed 45 outputs after output k and four edges
    // behind the model. quiesce should arrive about eight edges before
    // that, and takes up to four edges from here.
    while (track_check[t].history.size() - 1 < mark_index + 16)
      @(posedge clk_smp[k]);
    mark_bit = marked_bit(t, mark_index, output_index);
    stopping = mark_bit >= 0 && mark_bit % 16 == 15;
    if (stopping) begin
      while (track_check[t].history.size() - 1 < output_index + 45 + 4 - 8 - 4)
        @(posedge clk_smp[k]);
      raise_fmt_stop(k);
    end
    repeat (stretch(12, smp_per_ring())) @(negedge clk_ring);

    read_load_registers(t, load_stop);
    if (load_stop != load_before) begin
      start = track_check[t].candidates[0].start;
      if (start + int'(load_stop[39:24]) != mark_index
          || 16 * longint'(load_stop[15:0]) + longint'(load_stop[19:16]) != mark_bit)
        handshake_misses++;
      lead = int'(16 * longint'(load_stop[15:0]) + longint'(load_stop[19:16]) - bits_now)
             - (start + int'(load_stop[39:24]) - now_index) + skips;
      lead_low  = (lead < lead_low) ? lead : lead_low;
      lead_high = (lead > lead_high) ? lead : lead_high;
      last_mark_sample[t] = {16'h0, load_stop[39:24]};
      track_check[t].add_mark(longint'(load_stop[39:24]), held[t], longint'(load_stop[15:0]), int'(load_stop[19:16]));
    end
    else if (!stopping)
      fail($sformatf("track %0d: no mark after a timed COMMIT", t));
    track_check[t].release_hold();
    set_ready(1);
    if (!stopping)
      return;

    wait (fmt_pair_parked[k]);
    #1;
    words = track_check[t].epoch_words;
    hit = load_stop != load_before && load_stop[19:16] == 4'd15 && load_stop[15:0] == 16'(words - 1);
    $display("track %0d: mark at word %0d bit %0d, stop after %0d words%s", t, load_stop[15:0], load_stop[19:16],
             words, hit ? ", on the last bit" : "");
    stop_pair(k, 4, rng.range(0, 50));
    read_load_registers(t, load_after);
    if (load_after != load_stop)
      fail($sformatf("track %0d LOAD registers %010h after a stop on the marked word, %010h before", t, load_after,
                     load_stop));
  endtask

  // A COMMIT load ends in the cycle before quiesce arrives, with the packer
  // at a word boundary. The gate closes at once and the mark is dropped, so
  // once the track has stopped STATUS[2] must read 0 and the LOAD registers
  // stay as they are. fmt_ready is held low so that the pair stays in DRAIN
  // while STATUS is read.
  task automatic load_at_stop_boundary(int t, output bit hit);
    int        k;
    int        now_index;
    int        e1_index;
    int        e3_index;
    longint    bits_now;
    longint    bits_e3;
    real       header_time;
    real       e1_time;
    bit        stopping;
    bit        timed;
    bit [7:0]  status;
    bit [39:0] load_before;
    bit [39:0] load_after;
    longint    words;

    k = t / 2;
    hit = 0;
    stopping = 0;
    timed = 0;
    bits_e3 = -1;
    wait_aligned(t);
    read_load_registers(t, load_before);
    set_ready(0);
    track_check[t].hold++;

    // header at the ring edge that should leave the packer empty after e3
    for (int tries = 0; tries < 64; tries++) begin
      @(negedge clk_ring);
      #1;
      header_time = $realtime - 1.0 + ring_period;
      now_index   = track_check[t].history.size() - 1;
      bits_now    = track_check[t].model_bits_after(now_index);
      e3_index    = edge_after(k, freeze_edge(header_time, k + 1), 3);
      if (bits_now >= 0 && (bits_now + e3_index - 4 - now_index) % 16 == 0)
        break;
    end

    fork
      commit_frame(t);
      begin
        @(burst_started);
        #(freeze_edge($realtime, k + 1) - $realtime + 0.01);
        @(posedge clk_smp[k]);
        #0.01;
        e1_index = track_check[t].history.size() - 1;
        e1_time  = smp_edge_time[k];
        bits_e3  = track_check[t].model_bits_after(e1_index - 2);
        if (bits_e3 >= 0 && bits_e3 % 16 == 0) begin
          fmt_stop_req[k] = 1;
          stop_request_time[k] = $realtime;
          stop_armed[k] = 0;
          stopping = 1;
          @(posedge clk_fmt);
          timed = $realtime < e1_time + smp_period - 0.01;
        end
      end
    join

    if (!stopping) begin
      // an ordinary mark, which also confirms the handshake timing
      repeat (stretch(12, smp_per_ring())) @(negedge clk_ring);
      read_load_registers(t, load_after);
      if (load_after == load_before)
        fail($sformatf("track %0d: no mark after a timed COMMIT", t));
      else begin
        if (track_check[t].candidates[0].start + int'(load_after[39:24]) != e1_index + 3)
          handshake_misses++;
        last_mark_sample[t] = {16'h0, load_after[39:24]};
        track_check[t].add_mark(longint'(load_after[39:24]), held[t], longint'(load_after[15:0]),
                                int'(load_after[19:16]));
      end
      track_check[t].release_hold();
      set_ready(1);
      return;
    end

    repeat (stretch(6, smp_per_ring())) @(negedge clk_ring);
    ring_read(k + 1, 8'((t % 2) * 32) + REG_STATUS, status);
    track_check[t].release_hold();
    set_ready(1);
    wait (fmt_pair_parked[k]);
    #1;
    words = track_check[t].epoch_words;
    hit = timed && status[0] && 16 * words == bits_e3;
    $display("track %0d: load ended as quiesce arrived, stop after %0d words, %0d expected, STATUS %02h%s", t, words,
             bits_e3 / 16, status, hit ? ", at the boundary" : "");
    if (hit && status[2:0] !== 3'b001)
      fail($sformatf("track %0d STATUS %02h after its mark was dropped at the stop", t, status));
    stop_pair(k, 4, rng.range(0, 50));
    read_load_registers(t, load_after);
    if (load_after != load_before)
      fail($sformatf("track %0d LOAD registers %010h after a mark dropped at the stop, %010h before", t, load_after,
                     load_before));
  endtask

  // both cases on one track, each tried until it has been met
  task automatic stop_aligned_commits(int t);
    bit hit;
    int tries;
    handshake_misses = 0;
    measure_mark_lead(t);
    tries = 0;
    hit = 0;
    while (!hit && tries < 16) begin
      mark_on_stop_word(t, hit);
      tries++;
    end
    if (!hit)
      fail($sformatf("track %0d: no stop took effect on a word whose last bit was marked, %0d tries", t, tries));
    tries = 0;
    hit = 0;
    while (!hit && tries < 12) begin
      load_at_stop_boundary(t, hit);
      tries++;
    end
    if (!hit)
      fail($sformatf("track %0d: no load ended as quiesce arrived at a boundary, %0d tries", t, tries));
    if (handshake_misses != 0)
      fail($sformatf("track %0d: %0d marks off the sample that the bench expected", t, handshake_misses));
  endtask

  // programming survives a restart, and a write while parked lands
  task automatic test_restart();
    bit [39:0] load_before [8];
    bit [39:0] load_after;
    int        order [8];

    set_ready(1);
    repeat (4) @(negedge clk_ring);
    probe_fir_taps();
    wait_words(6, 20000);
    // With a threshold of 0 the first bits after a restart are flagged if
    // any residual survives the pair reset.
    for (int t = 0; t < 8; t++) begin
      bit err;
      random_settings(t);
      set_track_reg(t, REG_TA_THRESH, 8'h00, err);
    end
    fork
      stop_pair(0, 0, 50);
      stop_pair(1, 1, 50);
      stop_pair(2, 2, 50);
      stop_pair(3, 0, 50);
    join
    wait_words(40, 40000);

    // restart with no new writes keeps the programming
    stop_pair(1, 0, 20);
    wait_words(20, 40000);

    // writes while parked
    fork
      stop_pair(2, 1, 600);
      begin
        wait (fmt_pair_parked[2]);
        random_settings(4);
        random_settings(5);
      end
    join
    wait_words(40, 40000);
    for (int t = 0; t < 8; t++) begin
      expect_read(t/2 + 1, 8'((t % 2) * 32) + REG_LOOP_KP, 8'(held[t].kp), "LOOP_KP held value");
      expect_read(t/2 + 1, 8'((t % 2) * 32) + REG_TA_THRESH, 8'(held[t].ta_thresh), "TA_THRESH held value");
    end

    // a COMMIT just behind the stop request of each track stays pending,
    // and the first load after the restart clears it without a mark
    for (int t = 0; t < 8; t++)
      read_load_registers(t, load_before[t]);
    order = '{0, 2, 4, 6, 1, 3, 5, 7};
    foreach (order[i]) begin
      commit_at_stop(order[i]);
      wait_fmt(rng.range(100, 300));
    end
    wait_words(20, 40000);
    for (int t = 0; t < 8; t++) begin
      read_load_registers(t, load_after);
      if (load_after != load_before[t])
        fail($sformatf("track %0d LOAD registers %010h after a COMMIT under quiesce, %010h before",
                       t, load_after, load_before[t]));
    end

    stop_aligned_commits(1);
  endtask

  // ------------------------------------------------------------
  // Stops behind a COMMIT
  // ------------------------------------------------------------

  real       load_stop_delays [$];
  int        load_stops_kept;
  int        load_stops_marked;
  bit [39:0] load_seen [8];

  // A stop can lose a mark that the track has already taken, and the words
  // up to the stop then follow the new settings from a sample that no
  // register reports. The aligned model is therefore joined by a copy for
  // each sample the mark may fall on, and the formatter words keep those
  // that agree with them. A further copy of each is returned for the LOAD
  // registers its mark would leave.
  function automatic void add_marked_candidates(int t, int samples [$], rdc_settings_t loaded,
                                                output rdc_track_model copies [$], output int next);
    rdc_candidate   aligned;
    rdc_candidate   marked;
    rdc_track_model copy;
    copies.delete();
    next = 0;
    if (track_check[t].candidates.size() != 1 || track_check[t].broken
        || track_check[t].candidates[0].next > samples[0]) begin
      fail($sformatf("track %0d: model not aligned ahead of the marked sample %0d", t, samples[0]));
      return;
    end
    aligned = track_check[t].candidates[0];
    next = aligned.next;
    foreach (samples[i]) begin
      marked = new();
      marked.model = new aligned.model;
      marked.start = aligned.start;
      marked.next  = aligned.next;
      marked.model.add_mark(longint'(samples[i] - aligned.start), loaded);
      track_check[t].candidates.push_back(marked);
      copy = new marked.model;
      copy.mark_records.delete();
      copies.push_back(copy);
    end
  endfunction

  // LOAD registers that the first mark packed by a model copy leaves, from
  // the samples recorded so far; 0 while its marked bit is not yet packed
  function automatic bit expected_load(int t, rdc_track_model copy, int next, output bit [39:0] value);
    rdc_mark_record_t record;
    for (int n = next; n < track_check[t].history.size() && copy.mark_records.size() == 0; n++)
      copy.step(track_check[t].history[n]);
    value = '0;
    if (copy.mark_records.size() == 0)
      return 0;
    record = copy.mark_records[0];
    value = {16'(record.sample), 4'h0, 4'(record.bit_index), 16'(record.word)};
    return 1;
  endfunction

  // new held values of COEF0 and the loop, gain and threshold registers
  task automatic write_new_settings(int t);
    bit [7:0] offsets [$];
    bit [7:0] values [$];
    bit [8:0] burst [$];
    bit [8:0] reply [$];
    offsets = '{REG_COEF, REG_LOOP_KP, REG_LOOP_KI, REG_GAIN_STEP, REG_TA_THRESH};
    foreach (offsets[i]) begin
      values.push_back(fresh_value(t, offsets[i]));
      burst.push_back({1'b1, 2'b10, 2'b00, 4'(t/2 + 1)});
      burst.push_back({1'b0, 8'((t % 2) * 32) + offsets[i]});
      burst.push_back({1'b0, values[i]});
    end
    ring_burst(burst, reply);
    foreach (offsets[i])
      if (reply[3*i][5:4] === 2'b10)
        note_held(t, offsets[i], values[i]);
      else
        fail($sformatf("track %0d: write of %02h to register %02h with no load pending came back %03h", t,
                       values[i], offsets[i], reply[3*i]));
  endtask

  function automatic void check_load(int t, real delay, string when, bit [39:0] value, bit [39:0] earlier,
                                     bit [39:0] marks [$]);
    string expected;
    if (value == earlier)
      return;
    foreach (marks[i])
      if (value == marks[i])
        return;
    expected = $sformatf("%010h from before the COMMIT", earlier);
    foreach (marks[i])
      expected = {expected, $sformatf(" or %010h of its mark", marks[i])};
    if (marks.size() == 0)
      expected = {expected, ", its mark was not packed"};
    fail($sformatf("track %0d: LOAD registers %010h %s, stop %0.1f ns after the COMMIT landed; expected %s",
                   t, value, when, delay, expected));
  endfunction

  // LOAD registers of both tracks of pair k in one burst, into load_seen
  task automatic read_pair_load(int k);
    bit [8:0] burst [$];
    bit [8:0] reply [$];
    for (int t = 2*k; t < 2*k + 2; t++)
      for (int a = 0; a < 5; a++) begin
        burst.push_back({1'b1, 2'b01, 2'b00, 4'(k + 1)});
        burst.push_back({1'b0, 8'((t % 2) * 32) + REG_LOAD_WORD + 8'(a)});
        burst.push_back(9'h000);
      end
    ring_burst(burst, reply);
    for (int i = 0; i < 2; i++)
      for (int a = 0; a < 5; a++)
        load_seen[2*k + i][8*a +: 8] = reply[3*(5*i + a) + 2][7:0];
  endtask

  // New held values and a COMMIT of track t, then a stop of its pair delay
  // ns after the COMMIT lands at the station. While the pair is parked and
  // again after the restart the LOAD registers must hold the values from
  // before the COMMIT or the sample, word and bit of this COMMIT's mark.
  // The other track of the pair has no mark, so its LOAD registers must
  // not change.
  task automatic commit_then_stop(int t, real delay);
    int             k;
    int             hop;
    int             samples [$];
    int             next;
    int             waited;
    real            freeze;
    real            land_time;
    real            stop_delay;
    bit [8:0]       header;
    bit [39:0]      load_before;
    bit [39:0]      load_other;
    bit [39:0]      load_mark;
    bit [39:0]      load_parked;
    bit [39:0]      load_restarted;
    bit [39:0]      marks [$];
    string          outcome;
    rdc_settings_t  loaded;
    rdc_track_model copies [$];

    k           = t / 2;
    hop         = k + 1;
    header      = {1'b1, 2'b10, 2'b00, 4'(hop)};
    load_before = load_seen[t];
    load_other  = load_seen[t ^ 1];
    wait_aligned(t);
    write_new_settings(t);
    loaded = held[t];

    // Marked sample from the header edge, stop timed from the landing. A
    // freeze edge that falls together with a clk_smp edge may be taken
    // by either of the two, so both samples are allowed then.
    fork
      commit_frame(t);
      begin
        do
          @(burst_started);
        while (ring_in !== header);
        freeze    = freeze_edge($realtime, hop);
        land_time = $realtime + (2.5 + real'(hop)) * ring_period;
        samples.push_back(edge_after(k, freeze - 0.01, 4));
        if (edge_after(k, freeze + 0.01, 4) != samples[0])
          samples.push_back(samples[0] + 1);
        add_marked_candidates(t, samples, loaded, copies, next);
        #(land_time + delay - $realtime);
        raise_fmt_stop(k);
        stop_delay = stop_request_time[k] - land_time;
      end
    join

    // read while parked, with the stop request still high
    waited = 0;
    while (!fmt_pair_parked[k] && waited < stretch(12000, smp_per_fmt())) begin
      @(posedge clk_fmt);
      waited++;
    end
    foreach (copies[i])
      if (expected_load(t, copies[i], next, load_mark))
        marks.push_back(load_mark);
    load_parked = load_before;
    if (fmt_pair_parked[k]) begin
      read_load_registers(t, load_parked);
      if (!fmt_pair_parked[k])
        fail($sformatf("pair %0d left PARKED with fmt_stop_req high", k));
      check_load(t, stop_delay, "while parked", load_parked, load_before, marks);
    end
    stop_pair(k, 4, rng.range(0, 50));

    // both tracks again after the restart
    #(real'(rng.range(4500, 5500)));
    read_pair_load(k);
    load_restarted = load_seen[t];
    check_load(t, stop_delay, "after the restart", load_restarted, load_before, marks);
    if (load_restarted != load_parked)
      fail($sformatf("track %0d: LOAD registers %010h after the restart, %010h while parked, stop %0.1f ns after the COMMIT landed",
                     t, load_restarted, load_parked, stop_delay));
    if (load_seen[t ^ 1] != load_other)
      fail($sformatf("track %0d: LOAD registers %010h after a stop of its pair with no mark, %010h before",
                     t ^ 1, load_seen[t ^ 1], load_other));

    outcome = "neither";
    if (load_restarted == load_before) begin
      load_stops_kept++;
      outcome = "as before the COMMIT";
    end
    else
      foreach (marks[i])
        if (load_restarted == marks[i]) begin
          load_stops_marked++;
          outcome = "the COMMIT's mark";
        end
    $display("track %0d: stop %0.1f ns after the COMMIT landed, LOAD registers %010h, %s", t, stop_delay,
             load_restarted, outcome);
  endtask

  // stops of one pair, alternating between its tracks, until no delay is left
  task automatic load_stop_pair(int k);
    int t;
    read_pair_load(k);
    t = 2*k + rng.range(0, 1);
    while (load_stop_delays.size() > 0) begin
      commit_then_stop(t, load_stop_delays.pop_front());
      t ^= 1;
    end
  endtask

  // COMMITs of new held values on tracks of every pair, each followed by a
  // stop of the pair 200 to 900 ns after the COMMIT lands at the station
  task automatic test_load_stop();
    int  stops;
    real step;

    if (!$value$plusargs("stops=%d", stops))
      stops = 56;
    set_ready(1);
    wait_words(6, 20000);

    // a mark on every track, so that its LOAD registers differ from reset
    for (int t = 0; t < 8; t++)
      measure_mark_lead(t);

    // Delays in equal steps over the range, each moved by up to one step so
    // that the stop meets clk_ring and clk_smp at varied phases, and taken
    // in random order.
    load_stop_delays.delete();
    load_stops_kept = 0;
    load_stops_marked = 0;
    step = 700.0 / real'(stops);
    for (int i = 0; i < stops; i++)
      load_stop_delays.push_back(200.0 + step * (real'(i) + rng.uniform()));
    for (int i = stops - 1; i > 0; i--) begin
      int  j;
      real swap;
      j = rng.range(0, i);
      swap = load_stop_delays[i];
      load_stop_delays[i] = load_stop_delays[j];
      load_stop_delays[j] = swap;
    end

    fork
      load_stop_pair(0);
      load_stop_pair(1);
      load_stop_pair(2);
      load_stop_pair(3);
    join
    wait_words(4, 20000);

    $display("%0d stops kept the LOAD registers from before the COMMIT, %0d took the COMMIT's mark",
             load_stops_kept, load_stops_marked);
    if (load_stops_kept == 0 || load_stops_marked == 0)
      fail("the stops did not meet both a lost mark and a completed one");
  endtask

  // ------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------

  // seeds of one run, +seed=3 or a list such as +seed=3,32,34
  function automatic void read_seeds(output int seeds [$]);
    string text;
    int    start;
    seeds.delete();
    if (!$value$plusargs("seed=%s", text))
      text = "1";
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        seeds.push_back(text.substr(start, i - 1).atoi());
        start = i + 1;
      end
  endfunction

  // Everything a seed draws is set up here, in the order of a run that
  // starts at time 0, so that each seed of a list runs as it does alone.
  task automatic start_seed(int trace_track);
    real offset;
    real phase;

    rng = new(longint'(seed) * 7919 + 17);
    fir_taps_seen = 10;
    for (int k = 0; k < 4; k++) begin
      stop_request_time[k] = -1.0;
      stop_armed[k] = 0;
      stop_high_cycles[k] = 0;
    end
    ring_stop_shadow = 0;
    quiet_ring = 0;
    refusals = 0;
    stops_counted = 0;
    marks_seen_busy = 0;
    for (int t = 0; t < 8; t++) begin
      last_mark_sample[t] = 0;
      pooled_errors[t] = 0;
      pooled_bits[t] = 0;
    end
    for (int p = 0; p < 32; p++) begin
      run_phase_count[p] = 0;
      run_phase_sum[p] = 0;
      run_phase_squares[p] = 0;
      run_phase_peak[p] = 0;
      run_phase_errors[p] = 0;
      run_phase_events[p] = 0;
      run_phase_gain[p] = 0;
    end

    // read signal of each track
    for (int t = 0; t < 8; t++) begin
      offset = real'(rng.range(0, 1000)) * 1.0e-5;
      phase  = real'(rng.range(0, 999)) / 1000.0;
      if (test_name == "dr1_offsets")
        offset = (t < 4) ? 0.001 : 0.01;
      if (test_name == "r21_phase_steps")
        offset = 0.0;
      if (test_name == "dr3_asperity") begin
        offset = 0.0;
        phase  = 0.5;
      end
      gen[t] = new(longint'(seed) * 1000 + t, offset, phase, 17.0 + real'(rng.range(0, 20)) / 10.0, 0.6);
      if (test_name == "r21_phase_steps") begin
        for (int n = 0; n < 8; n++)
          gen[t].add_phase_step(longint'(2500 + 1200 * n + 37 * t), -0.3);
        for (int n = 0; n < 8; n++)
          gen[t].add_phase_step(longint'(12100 + 1200 * n + 37 * t), 0.3);
      end
      if (test_name == "dr3_asperity" && t >= 4)
        gen[t].add_asperity(4000 + 97 * t, 200, (t % 2) ? -10.0 : 10.0);
      track_check[t] = new(t, 10, start_window);
      track_check[t].trace_loops = (trace_track == t || trace_track == 8);
      track_check[t].keep_figures = $test$plusargs("channel_report");
      held[t] = rdc_default_settings();
      check_bits[t] = (test_name == "workload" || test_name == "dr1_offsets" || test_name == "stop_restart" || test_name == "reset"
                       || test_name == "channel");
    end

    // port defaults
    scan_en      = 0;
    test_mode    = 0;
    scan_in      = '0;
    fmt_ready    = 0;
    fmt_stop_req = '0;
    ring_in      = '0;
    wbus_in      = '0;
    for (int k = 0; k < 4; k++)
      afe_sample[k] = '0;
    rst_n = 1;
    in_reset = 1;
    ring_busy = 0;
    reset_done = 0;

    for (int k = 0; k < 4; k++)
      smp_run[k] = 1;
    fork
      run_smp_clock(0, real'(rng.range(0, 7000)) / 1000.0 * smp_scale());
      run_smp_clock(1, real'(rng.range(0, 7000)) / 1000.0 * smp_scale());
      run_smp_clock(2, real'(rng.range(0, 7000)) / 1000.0 * smp_scale());
      run_smp_clock(3, real'(rng.range(0, 7000)) / 1000.0 * smp_scale());
      run_clock_fmt(real'(rng.range(0, 7000)) / 1000.0 * fmt_scale());
      run_clock_ring(real'(rng.range(0, 39000)) / 1000.0 * ring_scale());
      drive_samples(0);
      drive_samples(1);
      drive_samples(2);
      drive_samples(3);
      record_samples(0);
      record_samples(1);
      record_samples(2);
      record_samples(3);
      afe_clock_control(0);
      afe_clock_control(1);
      afe_clock_control(2);
      afe_clock_control(3);
      watch_parked(0);
      watch_parked(1);
      watch_parked(2);
      watch_parked(3);
      watch_restart(0);
      watch_restart(1);
      watch_restart(2);
      watch_restart(3);
      watch_stop_latency(0);
      watch_stop_latency(1);
      watch_stop_latency(2);
      watch_stop_latency(3);
    join_none

    // A power-on pulse first puts the stop controller into RUN, which lets
    // go of the pair resets. The synchronizers then fill with ones, so the
    // reset below reaches the gated track flops as an edge. From a random
    // start a pair reset can otherwise hold a synchronizer low throughout,
    // and flops whose clock is gated never see the reset.
    rst_n = 0;
    #(40.0);
    rst_n = 1;
    #(200.0 * slow_scale() + real'(rng.range(0, 40)));
    apply_reset(60.0 + real'(rng.range(0, 40)));
    reset_done = 1;
  endtask

  // close every epoch
  task automatic close_seed();
    for (int t = 0; t < 8; t++) begin
      written_check(t);
      pooled_check(t);
      errors += track_check[t].errors;
      $display("track %0d: %0d words checked in %0d epochs, %0d marks", t, track_check[t].total_words, track_check[t].epochs, track_check[t].marks_checked);
    end
    $display("%0d track stops checked for owed words, %0d marks seen in flight", stops_counted, marks_seen_busy);
    if ($test$plusargs("channel_report"))
      phase_report();
  endtask

  // Between seeds every bench process ends, the clocks stop at 0 and the
  // chip reset is held, as at time 0 of a run.
  task automatic park_bench();
    disable fork;
    rst_n = 0;
    for (int k = 0; k < 4; k++)
      clk_smp[k] = 1'b0;
    clk_fmt  = 1'b0;
    clk_ring = 1'b0;
    #(50.0);
  endtask

  initial begin
    int    seeds [$];
    int    seed_errors;
    int    trace_track;
    string trace_text;

    read_periods();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    read_seeds(seeds);
    trace_track = -1;
    if ($value$plusargs("loop_trace=%s", trace_text))
      trace_track = (trace_text == "all") ? 8 : trace_text.atoi();
    errors = 0;

    foreach (seeds[n]) begin
      if (n > 0)
        park_bench();
      seed = seeds[n];
      seed_errors = errors;
      start_seed(trace_track);

      case (test_name)
        "workload": test_workload();
        "reset":    test_reset();
        "stop_restart": test_stop_restart();
        "overflow": test_overflow();
        "registers": test_registers();
        "r21_phase_steps": test_phase_steps();
        "dr1_offsets": test_offsets();
        "channel":  test_offsets();
        "dr3_asperity": test_asperity();
        "dr4_live_config": test_commit();
        "dr6_restart_config": test_restart();
        "load_stop": test_load_stop();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase

      close_seed();
      if (seeds.size() > 1)
        $display("seed %0d: %0d errors", seed, errors - seed_errors);
    end

    $display("%0d words at the formatter port, %0d errors", transfers, errors);
    if (errors == 0 && transfers > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------

  // about twice the simulated time of each seed at the default periods
  initial begin
    real   limit_us;
    string name;
    int    seeds [$];
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "workload":  limit_us = 200.0;
      "reset":     limit_us = 120.0;
      "stop_restart": limit_us = 350.0;
      "overflow":  limit_us = 250.0;
      "registers": limit_us = 400.0;
      "r21_phase_steps": limit_us = 250.0;
      "dr1_offsets": limit_us = 800.0;
      "channel":   limit_us = 800.0;
      "dr3_asperity": limit_us = 120.0;
      "dr4_live_config": limit_us = 300.0;
      "dr6_restart_config": limit_us = 200.0;
      "load_stop": limit_us = 500.0;
      default:     limit_us = 100.0;
    endcase
    read_periods();
    limit_us *= slow_scale();
    void'($value$plusargs("limit_us=%f", limit_us));
    read_seeds(seeds);
    limit_us *= seeds.size();
    #(limit_us * 1000.0);
    $display("watchdog: run did not finish in %0.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
