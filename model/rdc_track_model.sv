// ------------------------------------------------------------
// rdc_track_model.sv   bit-exact reference model of one track
// ------------------------------------------------------------

package rdc_track_model_pkg;

  // ------------------------------------------------------------
  // Track settings
  // ------------------------------------------------------------

  typedef struct {
    int coef [10];
    int kp;
    int ki;
    int gain_step;
    int ta_thresh;
  } rdc_settings_t;

  typedef struct {
    longint sample;
    longint word;
    int     bit_index;
  } rdc_mark_record_t;

  // loop state at one valid gain output
  typedef struct {
    longint sample;
    longint tau;
    longint freq;
    longint gain;
    longint y;
    longint error;
    longint wraps;
    longint floors;
    int     phase;
  } rdc_loop_state_t;

  function automatic rdc_settings_t rdc_default_settings();
    rdc_settings_t s;
    foreach (s.coef[i])
      s.coef[i] = 0;
    s.coef[0]   = 64;
    s.kp        = 7;
    s.ki        = 5;
    s.gain_step = 5;
    s.ta_thresh = 8;
    return s;
  endfunction

  // ------------------------------------------------------------
  // Arithmetic helpers
  // ------------------------------------------------------------

  function automatic longint rdc_sat(longint v, int n);
    longint lo;
    longint hi;
    lo = -(longint'(1) <<< (n - 1));
    hi = (longint'(1) <<< (n - 1)) - 1;
    if (v < lo)
      return lo;
    if (v > hi)
      return hi;
    return v;
  endfunction

  function automatic longint rdc_rnd(longint v, int s);
    return (v + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint rdc_clamp(longint v, longint lo, longint hi);
    if (v < lo)
      return lo;
    if (v > hi)
      return hi;
    return v;
  endfunction

  function automatic int rdc_slice(longint y);
    if (y > 16)
      return 1;
    if (y < -16)
      return -1;
    return 0;
  endfunction

  // ------------------------------------------------------------
  // Interpolator taps, least squares for the PR4 signal
  // ------------------------------------------------------------

  function automatic real rdc_sinc(real x);
    real pi;
    pi = 3.14159265358979323846;
    if (x < 1.0e-12 && x > -1.0e-12)
      return 1.0;
    return $sin(pi * x) / (pi * x);
  endfunction

  // random bits through 1 - D^2, band-limited at half the bit rate
  function automatic real rdc_pr4_correlation(real tau);
    return 0.5 * rdc_sinc(tau) - 0.25 * rdc_sinc(tau - 2.0) - 0.25 * rdc_sinc(tau + 2.0);
  endfunction

  // Taps at -1, 0, 1 and 2 samples for the point p/32, at scale 64. The
  // cast to int rounds to the nearest integer, halves away from zero.
  function automatic int rdc_interp_tap(int p, int index);
    real equations [4][5];
    real factor;
    real swap;
    real size;
    real largest;
    int  pivot;

    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++)
        equations[i][j] = rdc_pr4_correlation(real'(i - j));
      equations[i][4] = rdc_pr4_correlation(real'(p) / 32.0 - real'(i - 1));
    end

    // Gauss-Jordan elimination with partial pivoting
    for (int col = 0; col < 4; col++) begin
      pivot = col;
      largest = 0.0;
      for (int row = col; row < 4; row++) begin
        size = (equations[row][col] < 0.0) ? -equations[row][col] : equations[row][col];
        if (size > largest) begin
          largest = size;
          pivot = row;
        end
      end
      for (int k = 0; k < 5; k++) begin
        swap = equations[col][k];
        equations[col][k] = equations[pivot][k];
        equations[pivot][k] = swap;
      end
      for (int row = 0; row < 4; row++)
        if (row != col) begin
          factor = equations[row][col] / equations[col][col];
          for (int k = col; k < 5; k++)
            equations[row][k] -= factor * equations[col][k];
        end
    end
    return int'(64.0 * equations[index][4] / equations[index][index]);
  endfunction

  // ------------------------------------------------------------
  // Track model, one call of step() per gated clock cycle
  // ------------------------------------------------------------

  class rdc_track_model;

    int fir_taps;
    rdc_settings_t settings [$];

    // marks still to come: sample index and settings id
    longint pending_sample [$];
    int     pending_id [$];
    longint mark_sample_of [int];

    rdc_mark_record_t mark_records [$];
    bit [31:0] words [$];
    bit        keep_trace;
    longint    y_trace [$];
    rdc_loop_state_t loop_trace [$];

    longint sample_count;
    longint output_count;
    longint phase_floor_count;
    longint phase_wrap_count;
    longint word_count;

    // interpolator coefficients
    int h_table [32][4];

    // FIR
    int fir_id;
    longint x_line [10];
    longint f_pipe [3];
    int     f_mark [3];

    // interpolator and phase
    longint w_line [5];
    int     interp_mark;
    longint tau;
    bit     valid;
    longint z_pipe [3];
    bit     zv_pipe [3];
    int     zm_pipe [3];
    int     zp_pipe [3];

    // gain
    int     gain_id;
    longint gain;
    longint y_pipe [2];
    bit     yv_pipe [2];
    int     ym_pipe [2];
    int     yp_pipe [2];

    // timing detector and loop filter
    longint y_prev;
    int     d_prev;
    longint e_pipe [2];
    bit     ev_pipe [2];
    int     em_pipe [2];
    int     loop_id;
    longint freq;
    longint delta;
    bit     delta_valid;

    // Viterbi
    bit     parity;
    longint metric_p [2];
    longint metric_m [2];
    bit [15:0] path_p [2];
    bit [15:0] path_m [2];

    // asperity
    longint y_delay [30];
    int     mark_delay [30];
    int     y_delay_head;
    int     s_prev1;
    int     s_prev2;
    longint q_window [32];
    int     q_head;
    longint q_sum;
    bit     pair_bit [$];
    int     pair_mark [$];
    int     thresh_id;

    // packer
    bit [31:0] word_acc;
    int        word_fill;

    function new(int taps, rdc_settings_t initial_settings);
      fir_taps = taps;
      settings.push_back(initial_settings);
      for (int p = 0; p < 32; p++)
        for (int i = 0; i < 4; i++)
          h_table[p][i] = rdc_interp_tap(p, i);
      reset();
    endfunction

    function void reset();
      sample_count = 0;
      output_count = 0;
      phase_floor_count = 0;
      phase_wrap_count  = 0;
      word_count   = 0;
      fir_id       = 0;
      gain_id      = 0;
      loop_id      = 0;
      thresh_id    = 0;
      foreach (x_line[i])
        x_line[i] = 0;
      foreach (f_pipe[i]) begin
        f_pipe[i] = 0;
        f_mark[i] = 0;
      end
      foreach (w_line[i])
        w_line[i] = 0;
      interp_mark = 0;
      tau         = 65536;
      valid       = 1;
      foreach (z_pipe[i]) begin
        z_pipe[i]  = 0;
        zv_pipe[i] = 0;
        zm_pipe[i] = 0;
        zp_pipe[i] = 0;
      end
      gain = 65536;
      foreach (y_pipe[i]) begin
        y_pipe[i]  = 0;
        yv_pipe[i] = 0;
        ym_pipe[i] = 0;
        yp_pipe[i] = 0;
      end
      y_prev = 0;
      d_prev = 0;
      foreach (e_pipe[i]) begin
        e_pipe[i]  = 0;
        ev_pipe[i] = 0;
        em_pipe[i] = 0;
      end
      freq        = 0;
      delta       = 0;
      delta_valid = 0;
      parity      = 0;
      for (int i = 0; i < 2; i++) begin
        metric_p[i] = 0;
        metric_m[i] = 0;
        path_p[i]   = '0;
        path_m[i]   = '0;
      end
      foreach (y_delay[i]) begin
        y_delay[i]    = 0;
        mark_delay[i] = 0;
      end
      y_delay_head = 0;
      s_prev1 = -1;
      s_prev2 = -1;
      foreach (q_window[i])
        q_window[i] = 0;
      q_head = 0;
      q_sum  = 0;
      pair_bit.delete();
      pair_mark.delete();
      word_acc  = '0;
      word_fill = 0;
      words.delete();
      mark_records.delete();
    endfunction

    // Marks the sample of this index (counted from the track start) with new settings
    function void add_mark(longint sample_index, rdc_settings_t new_settings);
      settings.push_back(new_settings);
      pending_sample.push_back(sample_index);
      pending_id.push_back(settings.size() - 1);
      mark_sample_of[settings.size() - 1] = sample_index;
    endfunction

    function rdc_settings_t current_settings();
      return settings[settings.size() - 1];
    endfunction

    // ------------------------------------------------------------
    // One gated clock cycle
    // ------------------------------------------------------------

    function void step(int sample);
      int     mark_here;
      longint acc;
      longint f_new;
      longint f_out;
      int     f_out_mark;
      int     int_bit;
      int     phase;
      longint a;
      longint b;
      longint c;
      longint d;
      longint z_new;
      int     z_new_mark;
      longint z_out;
      bit     zv_out;
      int     zm_out;
      int     zp_out;
      longint y_new;
      longint y_out;
      bit     yv_out;
      int     ym_out;
      int     yp_out;
      longint e_new;
      bit     ev_new;
      int     em_new;
      longint e_out;
      bit     ev_out;
      int     em_out;
      int     slice_now;
      longint gain_error;
      longint phase_acc;

      // mark of this sample
      mark_here = 0;
      if (pending_sample.size() > 0 && pending_sample[0] == sample_count) begin
        mark_here = pending_id[0];
        void'(pending_sample.pop_front());
        void'(pending_id.pop_front());
      end

      // FIR
      for (int i = 9; i > 0; i--)
        x_line[i] = x_line[i-1];
      x_line[0] = sample;
      if (mark_here != 0)
        fir_id = mark_here;
      acc = 0;
      for (int i = 0; i < fir_taps; i++)
        acc += settings[fir_id].coef[i] * x_line[i];
      f_new = rdc_sat(rdc_rnd(acc, 6), 8);
      f_out      = f_pipe[0];
      f_out_mark = f_mark[0];
      f_pipe[0] = f_pipe[1];
      f_pipe[1] = f_pipe[2];
      f_pipe[2] = f_new;
      f_mark[0] = f_mark[1];
      f_mark[1] = f_mark[2];
      f_mark[2] = mark_here;

      // interpolator
      for (int i = 4; i > 0; i--)
        w_line[i] = w_line[i-1];
      w_line[0] = f_out;
      if (f_out_mark != 0)
        interp_mark = f_out_mark;
      int_bit = int'((tau >> 16) & 1);
      phase   = int'((tau >> 11) & 31);
      if (int_bit == 1) begin
        a = w_line[3];
        b = w_line[2];
        c = w_line[1];
        d = w_line[0];
      end
      else begin
        a = w_line[4];
        b = w_line[3];
        c = w_line[2];
        d = w_line[1];
      end
      z_new = rdc_sat(rdc_rnd(h_table[phase][0]*a + h_table[phase][1]*b + h_table[phase][2]*c + h_table[phase][3]*d, 6), 8);
      z_new_mark = 0;
      if (valid && interp_mark != 0) begin
        z_new_mark  = interp_mark;
        interp_mark = 0;
      end
      z_out  = z_pipe[0];
      zv_out = zv_pipe[0];
      zm_out = zm_pipe[0];
      z_pipe[0]  = z_pipe[1];
      z_pipe[1]  = z_pipe[2];
      z_pipe[2]  = z_new;
      zv_pipe[0] = zv_pipe[1];
      zv_pipe[1] = zv_pipe[2];
      zv_pipe[2] = valid;
      zm_pipe[0] = zm_pipe[1];
      zm_pipe[1] = zm_pipe[2];
      zm_pipe[2] = z_new_mark;
      zp_out = zp_pipe[0];
      zp_pipe[0] = zp_pipe[1];
      zp_pipe[1] = zp_pipe[2];
      zp_pipe[2] = phase;

      // gain
      y_new  = rdc_sat(rdc_rnd(z_out * (gain >> 8), 8), 8);
      y_out  = y_pipe[0];
      yv_out = yv_pipe[0];
      ym_out = ym_pipe[0];
      y_pipe[0]  = y_pipe[1];
      y_pipe[1]  = y_new;
      yv_pipe[0] = yv_pipe[1];
      yv_pipe[1] = zv_out;
      ym_pipe[0] = ym_pipe[1];
      ym_pipe[1] = zm_out;
      yp_out = yp_pipe[0];
      yp_pipe[0] = yp_pipe[1];
      yp_pipe[1] = zp_out;

      // gain update, slicer and timing detector
      e_new  = 0;
      ev_new = 0;
      em_new = 0;
      if (yv_out) begin
        if (ym_out != 0)
          gain_id = ym_out;
        slice_now  = rdc_slice(y_out);
        gain_error = (32 * slice_now - y_out) * slice_now;
        gain = rdc_clamp(gain + gain_error * (longint'(1) << settings[gain_id].gain_step), 0, (1 << 18) - 1);
        e_new  = y_out * d_prev - y_prev * slice_now;
        ev_new = 1;
        em_new = ym_out;
        y_prev = y_out;
        d_prev = slice_now;
      end
      e_out  = e_pipe[0];
      ev_out = ev_pipe[0];
      em_out = em_pipe[0];
      e_pipe[0]  = e_pipe[1];
      e_pipe[1]  = e_new;
      ev_pipe[0] = ev_pipe[1];
      ev_pipe[1] = ev_new;
      em_pipe[0] = em_pipe[1];
      em_pipe[1] = em_new;

      // Viterbi and later stages, called here and not inside the block above
      // because one simulator lost this function's locals across that call
      if (yv_out)
        detect(y_out, ym_out);
      if (yv_out && keep_trace)
        trace_loop(y_out, e_new, yp_out);

      // phase accumulator
      phase_acc = tau + (delta_valid ? delta : 0);
      if (!valid) begin
        tau   = rdc_clamp(phase_acc, 0, 131071);
        valid = 1;
      end
      else if (phase_acc >= 131072) begin
        tau   = phase_acc - 65536;
        valid = 0;
        phase_wrap_count++;
      end
      else if (phase_acc < 0) begin
        tau   = 0;
        valid = 1;
        phase_floor_count++;
      end
      else begin
        tau   = phase_acc;
        valid = 1;
      end

      // loop filter
      if (ev_out) begin
        if (em_out != 0)
          loop_id = em_out;
        freq        = rdc_sat(freq + e_out * (longint'(1) << settings[loop_id].ki), 24);
        delta       = (freq >>> 8) + e_out * (longint'(1) << settings[loop_id].kp);
        delta_valid = 1;
      end
      else begin
        delta       = 0;
        delta_valid = 0;
      end

      sample_count++;
    endfunction

    function void trace_loop(longint y_out, longint e_new, int phase_index);
      rdc_loop_state_t state;
      state.sample = sample_count;
      state.tau    = tau;
      state.freq   = freq;
      state.gain   = gain;
      state.y      = y_out;
      state.error  = e_new;
      state.wraps  = phase_wrap_count;
      state.floors = phase_floor_count;
      state.phase  = phase_index;
      loop_trace.push_back(state);
    endfunction

    // ------------------------------------------------------------
    // Viterbi, asperity and packer for one valid gain output
    // ------------------------------------------------------------

    function void detect(longint r, int mark);
      int     det;
      longint cand_pp;
      longint cand_mp;
      longint cand_mm;
      longint cand_pm;
      longint new_p;
      longint new_m;
      longint least;
      bit [15:0] pred_p;
      bit [15:0] pred_m;
      bit [15:0] new_path_p;
      bit [15:0] new_path_m;
      bit     decided;
      longint y_old;
      int     old_mark;
      int     s_now;
      longint target;
      longint q;
      bit     out_bit;
      int     out_mark;
      longint average;
      bit     flag;

      if (keep_trace)
        y_trace.push_back(r);

      // Viterbi
      det     = parity;
      parity  = ~parity;
      cand_pp = metric_p[det];
      cand_mp = metric_m[det] + 32 - 2 * r;
      cand_mm = metric_m[det];
      cand_pm = metric_p[det] + 32 + 2 * r;
      if (cand_pp <= cand_mp) begin
        new_p  = cand_pp;
        pred_p = path_p[det];
      end
      else begin
        new_p  = cand_mp;
        pred_p = path_m[det];
      end
      if (cand_mm <= cand_pm) begin
        new_m  = cand_mm;
        pred_m = path_m[det];
      end
      else begin
        new_m  = cand_pm;
        pred_m = path_p[det];
      end
      least = (new_p < new_m) ? new_p : new_m;
      new_p = rdc_clamp(new_p - least, 0, 2047);
      new_m = rdc_clamp(new_m - least, 0, 2047);
      new_path_p = {pred_p[14:0], 1'b1};
      new_path_m = {pred_m[14:0], 1'b0};
      metric_p[det] = new_p;
      metric_m[det] = new_m;
      path_p[det]   = new_path_p;
      path_m[det]   = new_path_m;
      decided = (new_p <= new_m) ? new_path_p[15] : new_path_m[15];

      // residual of output k - 30, whose mark comes along with its y
      y_old    = y_delay[y_delay_head];
      old_mark = mark_delay[y_delay_head];
      y_delay[y_delay_head]    = r;
      mark_delay[y_delay_head] = mark;
      y_delay_head = (y_delay_head + 1) % 30;
      s_now  = decided ? 1 : -1;
      target = 16 * (s_now - s_prev2);
      s_prev2 = s_prev1;
      s_prev1 = s_now;
      q = y_old - target;

      // centred window of 32 residuals
      q_sum = q_sum - q_window[q_head] + q;
      q_window[q_head] = q;
      q_head = (q_head + 1) % 32;

      // the bit leaves once 15 later residuals are in
      pair_bit.push_back(decided);
      pair_mark.push_back(old_mark);
      if (pair_bit.size() > 15) begin
        out_bit  = pair_bit.pop_front();
        out_mark = pair_mark.pop_front();
        if (out_mark != 0)
          thresh_id = out_mark;
        average = q_sum >>> 5;
        if (average < 0)
          average = -average;
        flag = (average > settings[thresh_id].ta_thresh);
        pack(out_bit, flag, out_mark);
      end

      output_count++;
    endfunction

    function void pack(bit decided, bit flag, int mark);
      rdc_mark_record_t rec;
      word_acc[word_fill]      = decided;
      word_acc[16 + word_fill] = flag;
      if (mark != 0) begin
        rec.sample    = mark_sample_of[mark];
        rec.word      = word_count;
        rec.bit_index = word_fill;
        mark_records.push_back(rec);
      end
      word_fill++;
      if (word_fill == 16) begin
        words.push_back(word_acc);
        word_acc  = '0;
        word_fill = 0;
        word_count++;
      end
    endfunction

  endclass

endpackage
