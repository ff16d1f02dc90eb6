// ------------------------------------------------------------
// asperity_miter.sv   released against low-power asperity detector
// ------------------------------------------------------------

module asperity_miter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_bit,
  input  logic signed [7:0] in_y,
  input  logic              in_mark,
  input  logic        [7:0] cfg_ta_thresh,
  input  logic              cfg_apply
);

  // ------------------------------------------------------------
  // Both units on the same inputs
  // ------------------------------------------------------------

  logic [3:0] released_out;
  logic [3:0] lp_out;

  rdc_asperity_released u_released (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_bit        (in_bit),
    .in_y          (in_y),
    .in_mark       (in_mark),
    .cfg_ta_thresh (cfg_ta_thresh),
    .cfg_apply     (cfg_apply),
    .out_valid     (released_out[0]),
    .out_bit       (released_out[1]),
    .out_flag      (released_out[2]),
    .out_mark      (released_out[3])
  );

  rdc_asperity u_lp (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_bit        (in_bit),
    .in_y          (in_y),
    .in_mark       (in_mark),
    .cfg_ta_thresh (cfg_ta_thresh),
    .cfg_apply     (cfg_apply),
    .out_valid     (lp_out[0]),
    .out_bit       (lp_out[1]),
    .out_flag      (lp_out[2]),
    .out_mark      (lp_out[3])
  );

  // ------------------------------------------------------------
  // Start in reset
  // ------------------------------------------------------------

  // Reset is held until the first clock edge, and is free after it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------

  always_comb begin
    assert (lp_out == released_out);
  end

  // ------------------------------------------------------------
  // Invariant for the induction
  // ------------------------------------------------------------

  // With the head pointer at p, head entry i holds y_line[29 - (i - p)]
  // and its decision, the index taken modulo 30; the tail line likewise
  // holds y_line[61 - (i - p)] modulo 32. The pairs are written out for
  // each pointer value, so that every assertion compares two fixed
  // registers. Every other register is shared by name and must be equal.
  always_comb begin
    assert (u_lp.head_ptr < 5'd30);
    for (int p = 0; p < 30; p++) begin
      for (int i = 0; i < 30; i++) begin
        if (u_lp.head_ptr == 5'(p)) begin
          assert (u_lp.head_y[i] == u_released.y_line[29 - (i - p + 30) % 30]);
          assert (u_lp.head_bit[i] == u_released.bit_line[29 - (i - p + 30) % 30]);
        end
      end
    end
    for (int p = 0; p < 32; p++) begin
      for (int i = 0; i < 32; i++) begin
        if (u_lp.tail_ptr == 5'(p)) begin
          assert (u_lp.tail_y[i] == u_released.y_line[61 - (i - p + 32) % 32]);
        end
      end
    end
    assert (u_lp.bit_newest == u_released.bit_line[0]);
    assert (u_lp.bit_tail == u_released.bit_line[32:30]);
    assert (u_lp.y_sum == u_released.y_sum);
    assert (u_lp.start_count == u_released.start_count);
    assert (u_lp.mark_count == u_released.mark_count);
    assert (u_lp.valid_1 == u_released.valid_1);
    assert (u_lp.bit_1 == u_released.bit_1);
    assert (u_lp.mark_1 == u_released.mark_1);
    assert (u_lp.ends_1 == u_released.ends_1);
    assert (u_lp.thresh_active == u_released.thresh_active);
  end

endmodule
