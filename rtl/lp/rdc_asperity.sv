// ------------------------------------------------------------
// rdc_asperity.sv   thermal asperity erasure flags, gated lines
// ------------------------------------------------------------

module rdc_asperity (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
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
  localparam int HEAD_DEPTH = 30;
  localparam int TAIL_DEPTH = 32;
  localparam int LAG        = 45;

  // ------------------------------------------------------------
  // Write pointers
  // ------------------------------------------------------------

  // The entry at each pointer holds the oldest sample of its line and is
  // read in the cycle that overwrites it.
  logic [4:0] head_ptr;
  logic [4:0] tail_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ptr <= '0;
      tail_ptr <= '0;
    end else if (in_valid) begin
      if (head_ptr == 5'(HEAD_DEPTH - 1)) begin
        head_ptr <= '0;
      end else begin
        head_ptr <= head_ptr + 5'd1;
      end
      tail_ptr <= tail_ptr + 5'd1;
    end
  end

  // ------------------------------------------------------------
  // Head line: the last 30 gain outputs and decisions
  // ------------------------------------------------------------

  // Each entry has a clock gate of its own and no hold multiplexer, so an
  // entry is clocked only when it is written. Scan shift opens every gate.
  // The read side has 32 slots, the last two tied low, so that no pointer
  // value reads past the end.
  logic signed [7:0] head_y   [32];
  logic              head_bit [32];

  assign head_y[30]   = '0;
  assign head_y[31]   = '0;
  assign head_bit[30] = 1'b0;
  assign head_bit[31] = 1'b0;

  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_head
    logic              entry_clk;
    logic signed [7:0] entry_y;
    logic              entry_bit;

    rdc_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (in_valid && (head_ptr == 5'(i))),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_y   <= '0;
        entry_bit <= 1'b0;
      end else begin
        entry_y   <= in_y;
        entry_bit <= in_bit;
      end
    end

    assign head_y[i]   = entry_y;
    assign head_bit[i] = entry_bit;
  end

  // ------------------------------------------------------------
  // Tail line: gain outputs 31 to 62 back
  // ------------------------------------------------------------

  logic signed [7:0] tail_y [TAIL_DEPTH];
  logic signed [7:0] head_oldest;
  logic signed [7:0] tail_oldest;

  assign head_oldest = head_y[head_ptr];
  assign tail_oldest = tail_y[tail_ptr];

  for (genvar i = 0; i < TAIL_DEPTH; i++) begin : g_tail
    logic              entry_clk;
    logic signed [7:0] entry_y;

    rdc_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (in_valid && (tail_ptr == 5'(i))),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_y <= '0;
      end else begin
        entry_y <= head_oldest;
      end
    end

    assign tail_y[i] = entry_y;
  end

  // ------------------------------------------------------------
  // Decision taps
  // ------------------------------------------------------------

  // The newest decision and the three past the head line are kept in
  // plain registers, since a gate of one bit saves nothing. The decision
  // 15 back lies in the head line, 15 entries after the oldest.
  logic       bit_newest;
  logic [2:0] bit_tail;
  logic [4:0] middle_ptr;
  logic       bit_middle;

  assign middle_ptr = (head_ptr < 5'd15) ? head_ptr + 5'd15 : head_ptr - 5'd15;
  assign bit_middle = head_bit[middle_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_newest <= 1'b0;
      bit_tail   <= '0;
    end else if (in_valid) begin
      bit_newest <= in_bit;
      bit_tail   <= {bit_tail[1:0], head_bit[head_ptr]};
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

  assign target_ends = 3'(in_bit) + 3'(bit_newest) - 3'(bit_tail[1]) - 3'(bit_tail[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_sum <= '0;
    end else if (in_valid) begin
      y_sum <= y_sum + 13'(head_oldest) - 13'(tail_oldest);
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
      bit_1   <= bit_middle;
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
