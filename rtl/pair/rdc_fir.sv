// ------------------------------------------------------------
// rdc_fir.sv   equalizer to the PR4 target
// ------------------------------------------------------------

module rdc_fir #(
  parameter int TAPS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic signed [5:0]        sample,
  input  logic                     sample_mark,
  input  logic        [8*TAPS-1:0] cfg_coef,
  input  logic                     cfg_apply,
  output logic signed [7:0]        fir_out,
  output logic                     fir_mark
);

  localparam int PAIRS = (TAPS + 1) / 2;

  // ------------------------------------------------------------
  // Delay line and active coefficients
  // ------------------------------------------------------------

  // The products of sample n are formed in cycle n+1 from history[1..TAPS],
  // so the coefficients load on the edge after the marked sample and
  // every cfg input ends in a register.
  logic signed [5:0]        history [1:TAPS];
  logic        [8*TAPS-1:0] coef_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= TAPS; i++) begin
        history[i] <= '0;
      end
    end else begin
      history[1] <= sample;
      for (int i = 2; i <= TAPS; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_active <= '0;
    end else if (cfg_apply || sample_mark) begin
      coef_active <= cfg_coef;
    end
  end

  // ------------------------------------------------------------
  // Stage 1: products summed in pairs
  // ------------------------------------------------------------

  logic signed [14:0] pair_next [PAIRS];
  logic signed [14:0] pair_sum  [PAIRS];
  logic               mark_1;
  logic               mark_2;

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      pair_next[i] = 15'sd0;
    end
    for (int i = 0; i < TAPS; i++) begin
      pair_next[i/2] = pair_next[i/2] + 15'($signed(coef_active[8*i +: 8]) * history[i+1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PAIRS; i++) begin
        pair_sum[i] <= '0;
      end
      mark_1 <= 1'b0;
      mark_2 <= 1'b0;
    end else begin
      for (int i = 0; i < PAIRS; i++) begin
        pair_sum[i] <= pair_next[i];
      end
      mark_1 <= sample_mark;
      mark_2 <= mark_1;
    end
  end

  // ------------------------------------------------------------
  // Stage 2: sum, round and saturate
  // ------------------------------------------------------------

  logic signed [17:0] total;
  logic signed [11:0] rounded;
  logic signed [7:0]  limited;

  always_comb begin
    total = 18'sd32;
    for (int i = 0; i < PAIRS; i++) begin
      total = total + 18'(pair_sum[i]);
    end
    rounded = 12'(total >>> 6);
    if (rounded > 12'sd127) begin
      limited = 8'sd127;
    end else if (rounded < -12'sd128) begin
      limited = -8'sd128;
    end else begin
      limited = 8'(rounded);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_out  <= '0;
      fir_mark <= 1'b0;
    end else begin
      fir_out  <= limited;
      fir_mark <= mark_2;
    end
  end

endmodule
