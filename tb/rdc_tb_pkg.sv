// ------------------------------------------------------------
// rdc_tb_pkg.sv   read signal source and per-track word monitor
// ------------------------------------------------------------

package rdc_tb_pkg;

  import rdc_track_model_pkg::*;

  // ------------------------------------------------------------
  // Random numbers, the same in every simulator
  // ------------------------------------------------------------

  class rdc_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // integer in [lo, hi]
    function int range(int lo, int hi);
      longint unsigned span;
      span = longint'(hi - lo + 1);
      return lo + int'(next() % span);
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    // sum of twelve uniforms, close enough to a unit normal
    function real normal();
      real sum;
      sum = 0.0;
      for (int i = 0; i < 12; i++)
        sum += uniform();
      return sum - 6.0;
    endfunction
  endclass

  // ------------------------------------------------------------
  // PR4 read signal of one track
  // ------------------------------------------------------------

  real sinc_table [1024][25];
  bit  sinc_ready;

  function automatic void build_sinc_table();
    real pi;
    real x;
    pi = 3.14159265358979323846;
    for (int p = 0; p < 1024; p++)
      for (int d = -12; d <= 12; d++) begin
        x = real'(p) / 1024.0 - real'(d);
        if (x == 0.0)
          sinc_table[p][d + 12] = 1.0;
        else
          sinc_table[p][d + 12] = $sin(pi * x) / (pi * x);
      end
    sinc_ready = 1;
  endfunction

  class rdc_signal_gen;
    rdc_random rng;
    real       ratio;
    real       phase0;
    real       amplitude;
    real       noise;
    longint    sample_index;
    bit        written [$];
    longint    asperity_start;
    longint    asperity_end;
    real       asperity_level;
    longint    step_sample [$];
    real       step_size [$];
    real       phase_shift;

    function new(longint unsigned seed, real offset, real phase, real amp, real sigma);
      rng            = new(seed);
      ratio          = 1.0 / (1.0 + offset);
      phase0         = phase;
      amplitude      = amp;
      noise          = sigma;
      sample_index   = 0;
      asperity_start = -1;
      asperity_end   = -1;
      asperity_level = 0.0;
      phase_shift    = 0.0;
      if (!sinc_ready)
        build_sinc_table();
    endfunction

    // the signal jumps by a fraction of a bit at this sample
    function void add_phase_step(longint at_sample, real step);
      step_sample.push_back(at_sample);
      step_size.push_back(step);
    endfunction

    function void add_asperity(longint start, longint length, real level);
      asperity_start = start;
      asperity_end   = start + length;
      asperity_level = level;
    endfunction

    function int next_sample();
      real    t;
      longint j0;
      int     p;
      real    v;
      longint j;
      int     pulse;
      longint level;

      while (step_sample.size() > 0 && step_sample[0] <= sample_index) begin
        void'(step_sample.pop_front());
        phase_shift += step_size.pop_front();
      end
      t  = real'(sample_index) * ratio + phase0 + phase_shift + 10.0;
      j0 = longint'($floor(t));
      p  = int'($floor((t - real'(j0)) * 1024.0));
      if (p > 1023)
        p = 1023;
      while (written.size() <= j0 + 13)
        written.push_back(rng.next() >> 63);

      v = 0.0;
      for (int d = -12; d <= 12; d++) begin
        j = j0 + d;
        if (j >= 2) begin
          pulse = int'(written[j]) - int'(written[j - 2]);
          if (pulse != 0)
            v += real'(pulse) * sinc_table[p][d + 12];
        end
      end
      v = amplitude * v + noise * rng.normal();
      if (sample_index >= asperity_start && sample_index < asperity_end)
        v += asperity_level;
      sample_index++;

      level = longint'($floor(v + 0.5));
      return int'(rdc_sat(level, 6));
    endfunction

    // written bit index that sample n sees at its centre
    function longint bit_at_sample(longint n);
      return longint'($floor(real'(n) * ratio + phase0 + 10.0));
    endfunction
  endclass

  // ------------------------------------------------------------
  // Word monitor of one track
  // ------------------------------------------------------------

  class rdc_candidate;
    rdc_track_model model;
    int             start;
    int             next;
  endclass

  class rdc_track_checker;
    int            track;
    int            fir_taps;
    int            window;
    int            history [$];
    int            epoch_base;
    bit            active;
    bit            broken;
    rdc_candidate  candidates [$];
    bit [31:0]     waiting [$];
    int            hold;
    longint        epoch_words;
    longint        total_words;
    longint        epochs;
    int            errors;
    bit            allow_gap;
    int            gaps;
    longint        gap_words;
    longint        gap_at;
    byte           decided [$];
    bit            flags [$];
    rdc_mark_record_t marks_read [$];
    longint        marks_checked;
    int            start_seen;
    string         name;
    bit            trace_loops;
    bit            keep_figures;
    int            error_bits [$];

    function new(int index, int taps, int start_window);
      track      = index;
      fir_taps   = taps;
      window     = start_window;
      active     = 0;
      hold       = 0;
      epochs     = 0;
      errors     = 0;
      total_words = 0;
      name       = $sformatf("track %0d", index);
    endfunction

    function void push_sample(int x);
      history.push_back(x);
    endfunction

    // new start after reset: any of the next window samples can be sample 0
    function void start_epoch(rdc_settings_t settings);
      rdc_candidate c;
      candidates.delete();
      waiting.delete();
      decided.delete();
      flags.delete();
      marks_read.delete();
      epoch_base  = history.size();
      epoch_words = 0;
      gap_words   = 0;
      gaps        = 0;
      start_seen  = -1;
      hold        = 0;
      broken      = 0;
      for (int s = 0; s < window; s++) begin
        c = new();
        c.model = new(fir_taps, settings);
        c.model.keep_trace = trace_loops || keep_figures;
        c.start = epoch_base + s;
        c.next  = epoch_base + s;
        candidates.push_back(c);
      end
      active = 1;
      epochs++;
    endfunction

    function void end_epoch();
      if (active && waiting.size() != 0) begin
        $display("ERROR %s: %0d words still waiting for a mark at the end of a run", name, waiting.size());
        errors++;
      end
      active = 0;
      candidates.delete();
    endfunction

    // runs one candidate until it has a word, 0 when the samples run out
    function bit fill(rdc_candidate c);
      while (c.model.words.size() == 0) begin
        if (c.next >= history.size())
          return 0;
        c.model.step(history[c.next]);
        c.next++;
      end
      return 1;
    endfunction

    function void add_mark(longint sample_low16, rdc_settings_t settings, longint word_low16, int bit_index);
      rdc_mark_record_t rec;
      longint consumed;
      longint sample;
      foreach (candidates[i]) begin
        consumed = candidates[i].next - candidates[i].start;
        sample = (consumed & ~longint'(16'hFFFF)) | sample_low16;
        if (sample < consumed)
          sample += 65536;
        candidates[i].model.add_mark(sample, settings);
      end
      rec.sample    = sample_low16;
      rec.word      = word_low16;
      rec.bit_index = bit_index;
      marks_read.push_back(rec);
    endfunction

    function void check_marks();
      rdc_mark_record_t got;
      rdc_mark_record_t want;
      if (candidates.size() == 0)
        return;
      while (candidates[0].model.mark_records.size() > 0 && marks_read.size() > 0) begin
        got  = marks_read.pop_front();
        want = candidates[0].model.mark_records.pop_front();
        if ((want.word & 16'hFFFF) != got.word || want.bit_index != got.bit_index || (want.sample & 16'hFFFF) != got.sample) begin
          $display("ERROR %s: mark record word %0d bit %0d sample %0d, model word %0d bit %0d sample %0d",
                   name, got.word, got.bit_index, got.sample, want.word & 16'hFFFF, want.bit_index, want.sample & 16'hFFFF);
          errors++;
        end
        marks_checked++;
      end
    endfunction

    function void take_word(bit [31:0] word);
      if (broken)
        return;
      if (!active) begin
        $display("ERROR %s: word %08h outside a running epoch", name, word);
        errors++;
        return;
      end
      waiting.push_back(word);
      if (hold == 0)
        drain();
    endfunction

    function void release_hold();
      if (hold > 0)
        hold--;
      if (hold == 0)
        drain();
    endfunction

    function void drain();
      while (waiting.size() > 0 && active) begin
        if (!compare(waiting[0])) begin
          if (allow_gap && candidates.size() > 0) begin
            if (waiting.size() < 4)
              return;
            if (!resync()) begin
              report_mismatch(waiting[0]);
              return;
            end
            continue;
          end
          report_mismatch(waiting[0]);
          return;
        end
        void'(waiting.pop_front());
      end
    endfunction

    // all candidates that agree survive; 1 when one is left
    function bit compare(bit [31:0] word);
      rdc_candidate keep [$];
      bit [31:0] model_word;
      foreach (candidates[i]) begin
        if (fill(candidates[i])) begin
          model_word = candidates[i].model.words[0];
          if (model_word == word)
            keep.push_back(candidates[i]);
        end
      end
      if (keep.size() == 0)
        return 0;
      candidates = keep;
      foreach (candidates[i])
        void'(candidates[i].model.words.pop_front());
      if (start_seen < 0 && candidates.size() == 1)
        start_seen = candidates[0].start - epoch_base;
      decided_and_flags(word);
      epoch_words++;
      total_words++;
      check_marks();
      return 1;
    endfunction

    function void decided_and_flags(bit [31:0] word);
      for (int i = 0; i < 16; i++) begin
        decided.push_back(byte'(word[i]));
        flags.push_back(word[16 + i]);
      end
    endfunction

    // words dropped at a full buffer: find where the port picks up again
    function bit resync();
      rdc_candidate c;
      bit match;
      c = candidates[0];
      while (fill_more(c))
        ;
      for (int s = 1; s + 3 < c.model.words.size(); s++) begin
        match = 1;
        for (int i = 0; i < 4; i++)
          if (c.model.words[s + i] != waiting[i])
            match = 0;
        if (match) begin
          for (int i = 0; i < s; i++)
            void'(c.model.words.pop_front());
          candidates.delete();
          candidates.push_back(c);
          gaps++;
          gap_words += s;
          gap_at = epoch_words;
          for (int i = 0; i < s * 16; i++) begin
            decided.push_back(2);
            flags.push_back(1'b0);
          end
          return 1;
        end
      end
      return 0;
    endfunction

    function bit fill_more(rdc_candidate c);
      longint earlier;
      earlier = c.model.words.size();
      while (c.model.words.size() == earlier) begin
        if (c.next >= history.size())
          return 0;
        c.model.step(history[c.next]);
        c.next++;
      end
      return 1;
    endfunction

    function void report_mismatch(bit [31:0] word);
      string expected;
      expected = "";
      foreach (candidates[i])
        if (i < 4 && candidates[i].model.words.size() > 0)
          expected = {expected, $sformatf(" %08h(start %0d)", candidates[i].model.words[0], candidates[i].start - epoch_base)};
      $display("ERROR %s: word %0d of epoch %0d is %08h, model%s (%0d candidates)",
               name, epoch_words, epochs, word, expected, candidates.size());
      errors++;
      active = 0;
      broken = 1;
      waiting.delete();
    endfunction

    // words the aligned model holds by history sample index
    function longint model_words_until(int history_index);
      rdc_candidate c;
      if (candidates.size() == 0)
        return -1;
      c = candidates[0];
      while (c.next < history_index && c.next < history.size()) begin
        c.model.step(history[c.next]);
        c.next++;
      end
      return epoch_words + c.model.words.size();
    endfunction

    // bits the aligned model has packed after the sample of this history
    // index, -1 while the start is open or words are still held back
    function longint model_bits_through(int history_index);
      rdc_candidate c;
      if (candidates.size() != 1 || broken || !active || waiting.size() != 0 || gaps != 0)
        return -1;
      c = candidates[0];
      while (c.next <= history_index && c.next < history.size()) begin
        c.model.step(history[c.next]);
        c.next++;
      end
      return 16 * (epoch_words + c.model.words.size()) + c.model.word_fill;
    endfunction

    // Bits the aligned model has packed once it has taken the sample of this
    // history index. Unlike model_bits_through it also answers while words
    // are held for a mark, so the index must lie ahead of any mark to come.
    function longint model_bits_after(int history_index);
      rdc_candidate c;
      if (candidates.size() != 1 || broken || !active)
        return -1;
      c = candidates[0];
      while (c.next <= history_index && c.next < history.size()) begin
        c.model.step(history[c.next]);
        c.next++;
      end
      if (c.next != history_index + 1)
        return -1;
      return 16 * c.model.word_count + c.model.word_fill;
    endfunction

    // decided bits against the written bits from bit first_bit on
    function int check_written(rdc_signal_gen gen, int first_bit, output longint lag);
      int     errs;
      int     best;
      longint best_lag;
      int     span;
      int     e;
      lag = 0;
      if (decided.size() < first_bit + 600)
        return -1;
      span = 256;
      best = span + 1;
      best_lag = 0;
      for (longint l = -int'(first_bit); l + first_bit + span < gen.written.size(); l++) begin
        e = 0;
        for (int i = 0; i < span && e < best; i++)
          if (decided[first_bit + i] != byte'(gen.written[first_bit + l + i]))
            e++;
        if (e < best) begin
          best = e;
          best_lag = l;
          if (e == 0)
            break;
        end
      end
      // A wrong lag leaves about half of the span different, while an
      // error event of the channel inside it leaves a few bits.
      lag = best_lag;
      if (best > span / 16)
        return decided.size();
      errs = 0;
      error_bits.delete();
      for (int i = first_bit; i < decided.size(); i++) begin
        if (decided[i] > 1)
          continue;
        if (i + lag >= gen.written.size() || decided[i] != byte'(gen.written[i + lag])) begin
          if (errs < 3)
            $display("%s: decided bit %0d of %0d differs from written bit %0d", name, i, decided.size(), i + lag);
          error_bits.push_back(i);
          errs++;
        end
      end
      return errs;
    endfunction

    // Loop state of the aligned model. Decided bit i is the decision for
    // valid output i - 30, whose ideal level follows from written bits
    // i + lag and i + lag - 2.
    function void print_loop_state(rdc_signal_gen gen, longint lag, int first_output, int last_output);
      rdc_loop_state_t state;
      int     ideal;
      longint bit_index;
      if (candidates.size() == 0)
        return;
      for (int k = first_output; k <= last_output; k++) begin
        if (k < 0 || k >= candidates[0].model.loop_trace.size())
          continue;
        state = candidates[0].model.loop_trace[k];
        bit_index = k + 30 + lag;
        ideal = (bit_index >= 2 && bit_index < gen.written.size())
                ? 32 * (int'(gen.written[bit_index]) - int'(gen.written[bit_index - 2])) : 0;
        $display("%s: loop k %6d sample %6d tau %6d F %8d G %6d y %4d ideal %3d e %4d wraps %4d floors %3d%s%s",
                 name, k, state.sample, state.tau, state.freq, state.gain, state.y, ideal, state.error,
                 state.wraps, state.floors,
                 (k + 30 < decided.size() && decided[k + 30] <= 1) ? $sformatf(" bit %0d", decided[k + 30]) : "",
                 (k + 30 < decided.size() && decided[k + 30] <= 1 && bit_index < gen.written.size()
                  && decided[k + 30] != byte'(gen.written[bit_index])) ? " ERROR" : "");
      end
    endfunction

    // Error events, bursts, slips and lock of one channel epoch, and the
    // slicer deviation of the aligned model by interpolator phase. A slip
    // is taken where the 256 bits after an error match at another lag.
    // Each wrong bit is counted at the phase of the output it was decided
    // for, and each event at the phase of its first wrong bit.
    int     figure_bits;
    int     figure_errors;
    int     figure_events;
    int     figure_bursts;
    int     figure_slips;
    int     figure_longest;
    int     figure_lock;
    longint phase_count [32];
    longint phase_sum [32];
    longint phase_squares [32];
    int     phase_peak [32];
    longint phase_errors [32];
    longint phase_events [32];
    longint phase_gain [32];

    function int lag_mismatches(rdc_signal_gen gen, int first, longint at_lag);
      int e;
      e = 0;
      for (int i = first; i < first + 256 && i < decided.size(); i++)
        if (decided[i] <= 1 && (i + at_lag >= gen.written.size() || decided[i] != byte'(gen.written[i + at_lag])))
          e++;
      return e;
    endfunction

    // Lag that lines up the last 256 decided bits. It stands in for the lag
    // at the first compared bit where a track locked only after that bit,
    // so the bits before its lock are counted as errors.
    function longint lag_at_end(rdc_signal_gen gen);
      int     first;
      int     best;
      int     here;
      longint best_lag;
      first = decided.size() - 256;
      best = 257;
      best_lag = 0;
      for (longint l = -2000; l <= 2000 && best > 0; l++) begin
        here = lag_mismatches(gen, first, l);
        if (here < best) begin
          best = here;
          best_lag = l;
        end
      end
      return best_lag;
    endfunction

    function void channel_figures(rdc_signal_gen gen, longint lag, int first_bit);
      longint bit_lag [];
      longint now_lag;
      int     last_error;
      int     event_errors;
      int     here;
      int     best;
      longint best_lag;
      rdc_loop_state_t state;
      int     ideal;
      int     deviation;
      longint bit_index;
      int     window_errors;
      longint window_squares;
      int     k;
      int     error_phase;

      figure_bits    = 0;
      figure_errors  = 0;
      figure_events  = 0;
      figure_bursts  = 0;
      figure_slips   = 0;
      figure_longest = 0;
      figure_lock    = -1;
      foreach (phase_count[p]) begin
        phase_count[p]   = 0;
        phase_sum[p]     = 0;
        phase_squares[p] = 0;
        phase_peak[p]    = 0;
        phase_errors[p]  = 0;
        phase_events[p]  = 0;
        phase_gain[p]    = 0;
      end
      if (candidates.size() == 0)
        return;

      // errors, events and slips
      bit_lag = new[decided.size()];
      now_lag = lag;
      last_error = -1000;
      event_errors = 0;
      for (int i = 0; i < decided.size(); i++) begin
        bit_lag[i] = now_lag;
        if (i < first_bit || decided[i] > 1)
          continue;
        if (i + now_lag >= gen.written.size())
          break;
        figure_bits++;
        if (decided[i] == byte'(gen.written[i + now_lag]))
          continue;
        here = lag_mismatches(gen, i, now_lag);
        if (here > 64) begin
          best = here;
          best_lag = now_lag;
          for (longint l = now_lag - 3; l <= now_lag + 3; l++)
            if (l != now_lag && lag_mismatches(gen, i, l) < best) begin
              best = lag_mismatches(gen, i, l);
              best_lag = l;
            end
          if (best <= 16) begin
            figure_slips++;
            $display("%s: slip at decided bit %0d, lag %0d to %0d", name, i, now_lag, best_lag);
            now_lag = best_lag;
            bit_lag[i] = now_lag;
            if (decided[i] == byte'(gen.written[i + now_lag]))
              continue;
          end
        end
        figure_errors++;
        error_phase = (i - 30 < candidates[0].model.loop_trace.size()) ? candidates[0].model.loop_trace[i - 30].phase : -1;
        if (error_phase >= 0)
          phase_errors[error_phase]++;
        if (i - last_error >= 16) begin
          if (event_errors > 8)
            figure_bursts++;
          figure_events++;
          if (error_phase >= 0)
            phase_events[error_phase]++;
          event_errors = 0;
        end
        event_errors++;
        if (event_errors > figure_longest)
          figure_longest = event_errors;
        last_error = i;
      end
      if (event_errors > 8)
        figure_bursts++;

      // deviation by phase after bit first_bit, and the first output of
      // 256 in a row below 8 rms with no bit error
      window_errors = 0;
      window_squares = 0;
      for (k = 0; k < candidates[0].model.loop_trace.size(); k++) begin
        if (k + 30 >= decided.size())
          break;
        state = candidates[0].model.loop_trace[k];
        bit_index = k + 30 + bit_lag[k + 30];
        if (bit_index >= gen.written.size())
          break;
        ideal = (bit_index >= 2) ? 32 * (int'(gen.written[bit_index]) - int'(gen.written[bit_index - 2])) : 0;
        deviation = int'(state.y) - ideal;
        if (k + 30 >= first_bit) begin
          phase_count[state.phase]++;
          phase_sum[state.phase] += deviation;
          phase_squares[state.phase] += deviation * deviation;
          phase_gain[state.phase] += state.gain >> 8;
          if (deviation > phase_peak[state.phase] || -deviation > phase_peak[state.phase])
            phase_peak[state.phase] = (deviation < 0) ? -deviation : deviation;
        end
        if (figure_lock < 0) begin
          window_squares += deviation * deviation;
          if (decided[k + 30] <= 1 && decided[k + 30] != byte'(gen.written[bit_index]))
            window_errors++;
          if (k >= 256) begin
            state = candidates[0].model.loop_trace[k - 256];
            bit_index = k - 256 + 30 + bit_lag[k - 256 + 30];
            ideal = (bit_index >= 2) ? 32 * (int'(gen.written[bit_index]) - int'(gen.written[bit_index - 2])) : 0;
            deviation = int'(state.y) - ideal;
            window_squares -= deviation * deviation;
            if (decided[k - 256 + 30] <= 1 && bit_index >= 0 && decided[k - 256 + 30] != byte'(gen.written[bit_index]))
              window_errors--;
          end
          if (k >= 255 && window_errors == 0 && window_squares < 64 * 256)
            figure_lock = k - 255;
        end
      end
    endfunction

    // one line per block of outputs: loop state and slicer error
    function void print_loop_summary(rdc_signal_gen gen, longint lag, int block);
      rdc_loop_state_t state;
      rdc_loop_state_t first;
      real    noise;
      int     worst;
      int     ideal;
      int     deviation;
      longint bit_index;
      int     count;
      int     errs;
      if (candidates.size() == 0)
        return;
      for (int start = 0; start < candidates[0].model.loop_trace.size(); start += block) begin
        noise = 0.0;
        worst = 0;
        count = 0;
        errs  = 0;
        first = candidates[0].model.loop_trace[start];
        for (int k = start; k < start + block && k < candidates[0].model.loop_trace.size(); k++) begin
          state = candidates[0].model.loop_trace[k];
          bit_index = k + 30 + lag;
          if (bit_index < 2 || bit_index >= gen.written.size())
            continue;
          ideal = 32 * (int'(gen.written[bit_index]) - int'(gen.written[bit_index - 2]));
          deviation = int'(state.y) - ideal;
          noise += real'(deviation * deviation);
          if (deviation > worst || -deviation > worst)
            worst = (deviation < 0) ? -deviation : deviation;
          count++;
          if (k + 30 < decided.size() && decided[k + 30] <= 1 && decided[k + 30] != byte'(gen.written[bit_index]))
            errs++;
        end
        $display("%s: block k %6d sample %6d tau %6d F %8d G %6d wraps %4d floors %3d rms %5.2f worst %3d errors %0d",
                 name, start, first.sample, first.tau, first.freq, first.gain, state.wraps - first.wraps,
                 state.floors - first.floors, (count > 0) ? $sqrt(noise / count) : 0.0, worst, errs);
      end
    endfunction
  endclass

endpackage
