// ------------------------------------------------------------
// rdc_packer.sv   decided bits and flags into words
// ------------------------------------------------------------

module rdc_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_bit,
  input  logic        in_flag,
  input  logic        in_mark,
  input  logic [15:0] sample_index,
  output logic [31:0] word,
  output logic        word_valid,
  output logic        at_boundary,
  output logic        mark_done,
  output logic [15:0] mark_word,
  output logic [3:0]  mark_bit,
  output logic [15:0] mark_sample
);

  // ------------------------------------------------------------
  // Collect
  // ------------------------------------------------------------

  // Pairs enter at the top and shift down, so the first pair of a word ends
  // in bit 0. The shift registers drive the word port, which holds the
  // complete word in the cycle of word_valid.
  logic [15:0] bits;
  logic [15:0] flags;
  logic [3:0]  count;
  logic [15:0] word_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits       <= '0;
      flags      <= '0;
      count      <= '0;
      word_index <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid && (count == 4'd15);
      if (in_valid) begin
        bits  <= {in_bit, bits[15:1]};
        flags <= {in_flag, flags[15:1]};
        count <= count + 4'd1;
        if (count == 4'd15) begin
          word_index <= word_index + 16'd1;
        end
      end
    end
  end

  assign word        = {flags, bits};
  assign at_boundary = count == 4'd0;

  // ------------------------------------------------------------
  // Mark record
  // ------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_done   <= 1'b0;
      mark_word   <= '0;
      mark_bit    <= '0;
      mark_sample <= '0;
    end else begin
      mark_done <= in_valid && in_mark;
      if (in_valid && in_mark) begin
        mark_word   <= word_index;
        mark_bit    <= count;
        mark_sample <= sample_index;
      end
    end
  end

endmodule
