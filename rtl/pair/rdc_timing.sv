// ------------------------------------------------------------
// rdc_timing.sv   Mueller-Muller timing loop and phase
// ------------------------------------------------------------

module rdc_timing (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [7:0] y,
  input  logic              y_valid,
  input  logic              y_mark,
  input  logic        [3:0] cfg_kp,
  input  logic        [3:0] cfg_ki,
  input  logic              cfg_apply,
  output logic        [5:0] phase_select,
  output logic              phase_valid
);

  // ------------------------------------------------------------
  // Slicer and Mueller-Muller detector
  // ------------------------------------------------------------

  logic signed [7:0] y_previous;
  logic signed [1:0] d_previous;
  logic signed [1:0] decision;
  logic signed [8:0] term_new;
  logic signed [8:0] term_old;
  logic signed [9:0] detector;
  logic signed [9:0] error_1;
  logic              valid_1;

  always_comb begin
    if (y > 8'sd16) begin
      decision = 2'sd1;
    end else if (y < -8'sd16) begin
      decision = -2'sd1;
    end else begin
      decision = 2'sd0;
    end

    // y_k * d_(k-1)
    case (d_previous)
      2'sd1:   term_new = 9'(y);
      -2'sd1:  term_new = -9'(y);
      default: term_new = 9'sd0;
    endcase

    // y_(k-1) * d_k
    case (decision)
      2'sd1:   term_old = 9'(y_previous);
      -2'sd1:  term_old = -9'(y_previous);
      default: term_old = 9'sd0;
    endcase

    detector = 10'(term_new) - 10'(term_old);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_previous <= '0;
      d_previous <= '0;
      error_1    <= '0;
      valid_1    <= 1'b0;
    end else begin
      if (y_valid) begin
        y_previous <= y;
        d_previous <= decision;
      end
      error_1 <= detector;
      valid_1 <= y_valid;
    end
  end

  // ------------------------------------------------------------
  // Loop gains
  // ------------------------------------------------------------

  // The error is shifted a cycle ahead of the loop filter. kp and ki switch
  // as the marked error enters the detector register, so its shift and all
  // later ones use the new values.
  logic        [3:0]  kp_active;
  logic        [3:0]  ki_active;
  logic signed [24:0] error_ki;
  logic signed [24:0] error_kp;
  logic               valid_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_active <= '0;
      ki_active <= '0;
    end else if (cfg_apply || (y_valid && y_mark)) begin
      kp_active <= cfg_kp;
      ki_active <= cfg_ki;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_ki <= '0;
      error_kp <= '0;
      valid_2  <= 1'b0;
    end else begin
      error_ki <= 25'(error_1) <<< ki_active;
      error_kp <= 25'(error_1) <<< kp_active;
      valid_2  <= valid_1;
    end
  end

  // ------------------------------------------------------------
  // Loop filter
  // ------------------------------------------------------------

  logic signed [23:0] frequency;
  logic signed [25:0] frequency_sum;
  logic signed [23:0] frequency_next;
  logic signed [25:0] delta;

  always_comb begin
    frequency_sum = 26'(frequency) + 26'(error_ki);
    if (frequency_sum > 26'sd8388607) begin
      frequency_next = 24'sd8388607;
    end else if (frequency_sum < -26'sd8388608) begin
      frequency_next = -24'sd8388608;
    end else begin
      frequency_next = 24'(frequency_sum);
    end
  end

  // The delta register holds zero when no error arrives, so the phase adds it unconditionally.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      delta     <= '0;
    end else if (valid_2) begin
      frequency <= frequency_next;
      delta     <= 26'(frequency_next >>> 8) + 26'(error_kp);
    end else begin
      delta     <= '0;
    end
  end

  // ------------------------------------------------------------
  // Phase accumulator
  // ------------------------------------------------------------

  logic        [16:0] tau;
  logic               tau_valid;
  logic signed [26:0] phase_sum;

  assign phase_sum = $signed({10'b0, tau}) + 27'(delta);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tau       <= 17'd65536;
      tau_valid <= 1'b1;
    end else if (!tau_valid) begin
      tau_valid <= 1'b1;
      if (phase_sum < 27'sd0) begin
        tau <= '0;
      end else if (phase_sum > 27'sd131071) begin
        tau <= '1;
      end else begin
        tau <= phase_sum[16:0];
      end
    end else if (phase_sum > 27'sd131071) begin
      tau_valid <= 1'b0;
      tau       <= phase_sum[16:0] - 17'd65536;
    end else if (phase_sum < 27'sd0) begin
      tau_valid <= 1'b1;
      tau       <= '0;
    end else begin
      tau_valid <= 1'b1;
      tau       <= phase_sum[16:0];
    end
  end

  assign phase_select = tau[16:11];
  assign phase_valid  = tau_valid;

endmodule
