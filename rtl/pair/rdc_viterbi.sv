// ------------------------------------------------------------
// rdc_viterbi.sv   two interleaved dicode Viterbi detectors
// ------------------------------------------------------------

module rdc_viterbi (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [7:0] y,
  input  logic              y_valid,
  input  logic              y_mark,
  output logic              bit_valid,
  output logic              bit_value,
  output logic signed [7:0] bit_y,
  output logic              bit_mark
);

  // Each detector keeps the metric difference Mp - Mm instead of the two
  // normalized metrics. It stays within +-288, so the 2047 clamp never acts
  // and the decisions are the same. Bit 15 of each path is the decision
  // itself, which leaves in bit_value, so the path registers hold 15 bits.
  logic                     parity;
  logic signed [9:0]        difference [2];
  logic        [14:0]       path_plus  [2];
  logic        [14:0]       path_minus [2];

  // ------------------------------------------------------------
  // Add, compare, select
  // ------------------------------------------------------------

  logic signed [9:0]  difference_now;
  logic        [14:0] plus_now;
  logic        [14:0] minus_now;
  logic signed [10:0] branch;
  logic               rise;
  logic               fall;
  logic signed [9:0]  difference_next;
  logic        [14:0] plus_previous;
  logic        [14:0] minus_previous;
  logic               decided;

  always_comb begin
    difference_now = difference[parity];
    plus_now       = path_plus[parity];
    minus_now      = path_minus[parity];

    branch = 11'(difference_now) + (11'(y) <<< 1);
    rise   = branch > 11'sd32;
    fall   = branch < -11'sd32;

    if (rise) begin
      difference_next = 10'sd32 - (10'(y) <<< 1);
    end else if (fall) begin
      difference_next = -10'sd32 - (10'(y) <<< 1);
    end else begin
      difference_next = difference_now;
    end

    plus_previous  = rise ? minus_now : plus_now;
    minus_previous = fall ? plus_now : minus_now;

    if (difference_next <= 10'sd0) begin
      decided = plus_previous[14];
    end else begin
      decided = minus_previous[14];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        difference[i] <= '0;
        path_plus[i]  <= '0;
        path_minus[i] <= '0;
      end
    end else if (y_valid) begin
      parity             <= !parity;
      difference[parity] <= difference_next;
      path_plus[parity]  <= {plus_previous[13:0], 1'b1};
      path_minus[parity] <= {minus_previous[13:0], 1'b0};
    end
  end

  // ------------------------------------------------------------
  // Output with its gain sample
  // ------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
      bit_y     <= '0;
      bit_mark  <= 1'b0;
    end else begin
      bit_valid <= y_valid;
      bit_value <= decided;
      bit_y     <= y;
      bit_mark  <= y_valid && y_mark;
    end
  end

endmodule
