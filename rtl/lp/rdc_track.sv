// ------------------------------------------------------------
// rdc_track.sv   read channel datapath of one track
// ------------------------------------------------------------

module rdc_track #(
  parameter int FIR_TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  sample,
  // The port carries ten taps whatever FIR_TAPS is.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0] cfg_coef,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,
  input  logic [3:0]  cfg_gain_step,
  input  logic [7:0]  cfg_ta_thresh,
  input  logic        cfg_apply,
  input  logic        cfg_mark,
  output logic [31:0] word,
  output logic        word_valid,
  output logic        at_boundary,
  output logic        mark_busy,
  output logic        mark_done,
  output logic [15:0] mark_word,
  output logic [3:0]  mark_bit,
  output logic [15:0] mark_sample
);

  // ------------------------------------------------------------
  // Sample register and counter
  // ------------------------------------------------------------

  logic signed [5:0]  sample_q;
  logic               sample_mark;
  logic        [15:0] sample_count;
  logic        [15:0] marked_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q      <= '0;
      sample_mark   <= 1'b0;
      sample_count  <= '0;
      marked_sample <= '0;
    end else begin
      sample_q     <= sample;
      sample_mark  <= cfg_mark;
      sample_count <= sample_count + 16'd1;
      if (cfg_mark) begin
        marked_sample <= sample_count;
      end
    end
  end

  // ------------------------------------------------------------
  // Equalizer, interpolator and gain
  // ------------------------------------------------------------

  logic signed [7:0] fir_out;
  logic              fir_mark;
  logic        [5:0] phase_select;
  logic              phase_valid;
  logic signed [7:0] z;
  logic              z_valid;
  logic              z_mark;
  logic signed [7:0] y;
  logic              y_valid;
  logic              y_mark;

  rdc_fir #(
    .TAPS (FIR_TAPS)
  ) u_fir (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample      (sample_q),
    .sample_mark (sample_mark),
    .cfg_coef    (cfg_coef[8*FIR_TAPS-1:0]),
    .cfg_apply   (cfg_apply),
    .fir_out     (fir_out),
    .fir_mark    (fir_mark)
  );

  rdc_interp u_interp (
    .clk          (clk),
    .rst_n        (rst_n),
    .fir_out      (fir_out),
    .fir_mark     (fir_mark),
    .phase_select (phase_select),
    .phase_valid  (phase_valid),
    .z            (z),
    .z_valid      (z_valid),
    .z_mark       (z_mark)
  );

  rdc_gain u_gain (
    .clk           (clk),
    .rst_n         (rst_n),
    .z             (z),
    .z_valid       (z_valid),
    .z_mark        (z_mark),
    .cfg_gain_step (cfg_gain_step),
    .cfg_apply     (cfg_apply),
    .y             (y),
    .y_valid       (y_valid),
    .y_mark        (y_mark)
  );

  // ------------------------------------------------------------
  // Timing loop
  // ------------------------------------------------------------

  rdc_timing u_timing (
    .clk          (clk),
    .rst_n        (rst_n),
    .y            (y),
    .y_valid      (y_valid),
    .y_mark       (y_mark),
    .cfg_kp       (cfg_kp),
    .cfg_ki       (cfg_ki),
    .cfg_apply    (cfg_apply),
    .phase_select (phase_select),
    .phase_valid  (phase_valid)
  );

  // ------------------------------------------------------------
  // Detection, erasure flags and packing
  // ------------------------------------------------------------

  logic              bit_valid;
  logic              bit_value;
  logic signed [7:0] bit_y;
  logic              bit_mark;
  logic              flag_valid;
  logic              flag_bit;
  logic              flag_value;
  logic              flag_mark;

  rdc_viterbi u_viterbi (
    .clk       (clk),
    .rst_n     (rst_n),
    .y         (y),
    .y_valid   (y_valid),
    .y_mark    (y_mark),
    .bit_valid (bit_valid),
    .bit_value (bit_value),
    .bit_y     (bit_y),
    .bit_mark  (bit_mark)
  );

  rdc_asperity u_asperity (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (bit_valid),
    .in_bit        (bit_value),
    .in_y          (bit_y),
    .in_mark       (bit_mark),
    .cfg_ta_thresh (cfg_ta_thresh),
    .cfg_apply     (cfg_apply),
    .out_valid     (flag_valid),
    .out_bit       (flag_bit),
    .out_flag      (flag_value),
    .out_mark      (flag_mark)
  );

  rdc_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (flag_valid),
    .in_bit       (flag_bit),
    .in_flag      (flag_value),
    .in_mark      (flag_mark),
    .sample_index (marked_sample),
    .word         (word),
    .word_valid   (word_valid),
    .at_boundary  (at_boundary),
    .mark_done    (mark_done),
    .mark_word    (mark_word),
    .mark_bit     (mark_bit),
    .mark_sample  (mark_sample)
  );

  // ------------------------------------------------------------
  // Mark in flight
  // ------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_busy <= 1'b0;
    end else if (cfg_mark) begin
      mark_busy <= 1'b1;
    end else if (flag_valid && flag_mark) begin
      mark_busy <= 1'b0;
    end
  end

endmodule
