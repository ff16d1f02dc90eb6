// ------------------------------------------------------------
// rdc_interp.sv   4-tap interpolator, 32 phases
// ------------------------------------------------------------

module rdc_interp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [7:0] fir_out,
  input  logic              fir_mark,
  input  logic        [5:0] phase_select,
  input  logic              phase_valid,
  output logic signed [7:0] z,
  output logic              z_valid,
  output logic              z_mark
);

  // ------------------------------------------------------------
  // Delay line of equalizer outputs
  // ------------------------------------------------------------

  logic signed [7:0] w1;
  logic signed [7:0] w2;
  logic signed [7:0] w3;
  logic signed [7:0] w4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1 <= '0;
      w2 <= '0;
      w3 <= '0;
      w4 <= '0;
    end else begin
      w1 <= fir_out;
      w2 <= w1;
      w3 <= w2;
      w4 <= w3;
    end
  end

  // ------------------------------------------------------------
  // Stage 1: tap select and table lookup
  // ------------------------------------------------------------

  // The first edge after reset registers sample 0 and ends a cycle that
  // computed nothing, so its output is not valid even though valid resets to 1.

  logic        [31:0] row;
  logic               mark_in;
  logic signed [7:0]  tap_a;
  logic signed [7:0]  tap_b;
  logic signed [7:0]  tap_c;
  logic signed [7:0]  tap_d;
  logic signed [4:0]  coef_a;
  logic signed [7:0]  coef_b;
  logic signed [7:0]  coef_c;
  logic signed [4:0]  coef_d;
  logic               valid_1;
  logic               mark_1;
  logic               mark_pending;
  logic               running;

  // The outer taps lie in [-13, 0], so five bits hold them.
  rdc_interp_taps u_taps (
    .phase (phase_select[4:0]),
    .row   (row)
  );

  assign mark_in = fir_mark || mark_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_a        <= '0;
      tap_b        <= '0;
      tap_c        <= '0;
      tap_d        <= '0;
      coef_a       <= '0;
      coef_b       <= '0;
      coef_c       <= '0;
      coef_d       <= '0;
      valid_1      <= 1'b0;
      mark_1       <= 1'b0;
      mark_pending <= 1'b0;
      running      <= 1'b0;
    end else begin
      if (phase_select[5]) begin
        tap_a <= w3;
        tap_b <= w2;
        tap_c <= w1;
        tap_d <= fir_out;
      end else begin
        tap_a <= w4;
        tap_b <= w3;
        tap_c <= w2;
        tap_d <= w1;
      end
      coef_a       <= 5'(row[7:0]);
      coef_b       <= row[15:8];
      coef_c       <= row[23:16];
      coef_d       <= 5'(row[31:24]);
      valid_1      <= phase_valid && running;
      mark_1       <= mark_in && phase_valid;
      mark_pending <= mark_in && !phase_valid;
      running      <= 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Stage 2: products
  // ------------------------------------------------------------

  logic signed [12:0] product_a;
  logic signed [15:0] product_b;
  logic signed [15:0] product_c;
  logic signed [12:0] product_d;
  logic               valid_2;
  logic               mark_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_a <= '0;
      product_b <= '0;
      product_c <= '0;
      product_d <= '0;
      valid_2   <= 1'b0;
      mark_2    <= 1'b0;
    end else begin
      product_a <= coef_a * tap_a;
      product_b <= coef_b * tap_b;
      product_c <= coef_c * tap_c;
      product_d <= coef_d * tap_d;
      valid_2   <= valid_1;
      mark_2    <= mark_1;
    end
  end

  // ------------------------------------------------------------
  // Stage 3: sum, round and saturate
  // ------------------------------------------------------------

  logic signed [17:0] total;
  logic signed [11:0] rounded;
  logic signed [7:0]  limited;

  always_comb begin
    total   = 18'(product_a) + 18'(product_b) + 18'(product_c) + 18'(product_d) + 18'sd32;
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
      z       <= '0;
      z_valid <= 1'b0;
      z_mark  <= 1'b0;
    end else begin
      z       <= limited;
      z_valid <= valid_2;
      z_mark  <= mark_2;
    end
  end

endmodule
