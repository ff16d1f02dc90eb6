// ------------------------------------------------------------
// rdc_gain.sv   decision-directed gain loop
// ------------------------------------------------------------

module rdc_gain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [7:0] z,
  input  logic              z_valid,
  input  logic              z_mark,
  input  logic        [3:0] cfg_gain_step,
  input  logic              cfg_apply,
  output logic signed [7:0] y,
  output logic              y_valid,
  output logic              y_mark
);

  logic [17:0] gain;

  // ------------------------------------------------------------
  // Stage 1: partial products
  // ------------------------------------------------------------

  // z * (G >> 8) is formed as two 8x5 products, one per half of G >> 8.
  logic signed [13:0] product_high;
  logic signed [13:0] product_low;
  logic               valid_1;
  logic               mark_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low  <= '0;
      valid_1      <= 1'b0;
      mark_1       <= 1'b0;
    end else begin
      product_high <= z * $signed({1'b0, gain[17:13]});
      product_low  <= z * $signed({1'b0, gain[12:8]});
      valid_1      <= z_valid;
      mark_1       <= z_mark;
    end
  end

  // ------------------------------------------------------------
  // Stage 2: sum, round and saturate
  // ------------------------------------------------------------

  logic signed [18:0] total;
  logic signed [10:0] rounded;
  logic signed [7:0]  limited;

  always_comb begin
    total   = (19'(product_high) <<< 5) + 19'(product_low) + 19'sd128;
    rounded = 11'(total >>> 8);
    if (rounded > 11'sd127) begin
      limited = 8'sd127;
    end else if (rounded < -11'sd128) begin
      limited = -8'sd128;
    end else begin
      limited = 8'(rounded);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y       <= '0;
      y_valid <= 1'b0;
      y_mark  <= 1'b0;
    end else begin
      y       <= limited;
      y_valid <= valid_1;
      y_mark  <= mark_1;
    end
  end

  // ------------------------------------------------------------
  // Gain update
  // ------------------------------------------------------------

  // The step switches as the marked item enters the output register, so the
  // update of that item already uses it.
  logic        [3:0]  step_active;
  logic signed [7:0]  error;
  logic signed [23:0] sum;
  logic        [17:0] gain_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= '0;
    end else if (cfg_apply || (valid_1 && mark_1)) begin
      step_active <= cfg_gain_step;
    end
  end

  // (32 d - y) d with d the slicer decision on y
  always_comb begin
    if (y > 8'sd16) begin
      error = 8'sd32 - y;
    end else if (y < -8'sd16) begin
      error = 8'sd32 + y;
    end else begin
      error = 8'sd0;
    end
    sum = $signed({6'b0, gain}) + (24'(error) <<< step_active);
    if (sum < 24'sd0) begin
      gain_next = '0;
    end else if (sum > 24'sd262143) begin
      gain_next = '1;
    end else begin
      gain_next = sum[17:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 18'd65536;
    end else if (y_valid) begin
      gain <= gain_next;
    end
  end

endmodule
