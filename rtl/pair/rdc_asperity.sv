// ------------------------------------------------------------
// rdc_asperity.sv   thermal asperity erasure flags
// ------------------------------------------------------------

module rdc_asperity (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_bit,
  input  logic signed [7:0] in_y,
  input  logic              in_mark,
  input  logic        [7:0] cfg_ta_thresh,
  input  logic              cfg_apply,
  output logic              out_valid,
  output logic              out_bit,
  output logic              out_flag,
  output logic              out_mark
);

  // The Viterbi emits bit j = k - 30 with gain output k, and bit j leaves
  // here with the residual window j - 16 .. j + 15, that is 45 outputs later.
  localparam int Y_DEPTH   = 62;
  localparam int BIT_DEPTH = 33;
  localparam int LAG       = 45;

  // ------------------------------------------------------------
  // Gain outputs and decisions
  // ------------------------------------------------------------

  logic signed [7:0]  y_line [Y_DEPTH];
  logic [BIT_DEPTH-1:0] bit_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < Y_DEPTH; i++) begin
        y_line[i] <= '0;
      end
      bit_line <= '0;
    end else if (in_valid) begin
      y_line[0] <= in_y;
      for (int i = 1; i < Y_DEPTH; i++) begin
        y_line[i] <= y_line[i-1];
      end
      bit_line <= {bit_line[BIT_DEPTH-2:0], in_bit};
    end
  end

  // ------------------------------------------------------------
  // Window sum
  // ------------------------------------------------------------

  // The target terms telescope over the window, so only the sum of the
  // gain outputs runs and the decisions at both window ends are kept.
  // S = sum(y) - 32 * (b(j+15) + b(j+14) - b(j-17) - b(j-18))
  logic signed [12:0] y_sum;
  logic signed [2:0]  target_ends;

  assign target_ends = 3'(in_bit) + 3'(bit_line[0]) - 3'(bit_line[31]) - 3'(bit_line[32]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_sum <= '0;
    end else if (in_valid) begin
      y_sum <= y_sum + 13'(y_line[29]) - 13'(y_line[61]);
    end
  end

  // ------------------------------------------------------------
  // Start and mark tracking
  // ------------------------------------------------------------

  // The first 15 emissions precede bit -30 and are dropped.
  logic [3:0] start_count;
  logic [5:0] mark_count;
  logic       mark_due;

  assign mark_due = mark_count == 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      mark_count  <= '0;
    end else if (in_valid) begin
      if (start_count != 4'd15) begin
        start_count <= start_count + 4'd1;
      end
      if (in_mark) begin
        mark_count <= 6'(LAG);
      end else if (mark_count != 6'd0) begin
        mark_count <= mark_count - 6'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Stage 1: align the window ends
  // ------------------------------------------------------------

  logic              valid_1;
  logic              bit_1;
  logic              mark_1;
  logic signed [2:0] ends_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      bit_1   <= 1'b0;
      mark_1  <= 1'b0;
      ends_1  <= '0;
    end else begin
      valid_1 <= in_valid && (start_count == 4'd15);
      bit_1   <= bit_line[14];
      mark_1  <= in_valid && mark_due;
      ends_1  <= target_ends;
    end
  end

  // ------------------------------------------------------------
  // Stage 2: average and threshold
  // ------------------------------------------------------------

  // The threshold switches as the marked bit enters stage 1.
  logic        [7:0] thresh_active;
  logic signed [8:0] average;
  logic        [8:0] magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_active <= '0;
    end else if (cfg_apply || (in_valid && mark_due)) begin
      thresh_active <= cfg_ta_thresh;
    end
  end

  always_comb begin
    average   = 9'(y_sum >>> 5) - 9'(ends_1);
    magnitude = average[8] ? 9'(-average) : 9'(average);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bit   <= 1'b0;
      out_flag  <= 1'b0;
      out_mark  <= 1'b0;
    end else begin
      out_valid <= valid_1;
      out_bit   <= bit_1;
      out_flag  <= magnitude > {1'b0, thresh_active};
      out_mark  <= mark_1;
    end
  end

endmodule
