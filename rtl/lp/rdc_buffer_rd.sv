// ------------------------------------------------------------
// rdc_buffer_rd.sv   buffer read side, gated capture
// ------------------------------------------------------------

module rdc_buffer_rd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [8:0]  wr_ptr_gray,
  input  logic        closed,
  output logic [8:0]  rd_ptr_gray,

  input  logic        issue,
  input  logic        clear,
  output logic        ram_read,
  output logic [7:0]  ram_addr,
  input  logic [31:0] ram_data,
  output logic [31:0] capture,

  output logic [2:0]  fill,
  output logic        empty,
  output logic [8:0]  avail,
  output logic        wr_zero,
  output logic        closed_sync
);

  // ------------------------------------------------------------
  // Write pointer and close crossings
  // ------------------------------------------------------------

  logic [8:0] wr_gray_sync;
  logic [8:0] wr_bin;
  logic [8:0] wr_bin_q;
  logic       wr_zero_q;

  rdc_sync #(.WIDTH(9)) u_wr_ptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_ptr_gray),
    .q     (wr_gray_sync)
  );

  rdc_sync #(.WIDTH(1)) u_closed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (closed),
    .q     (closed_sync)
  );

  for (genvar i = 0; i < 9; i++) begin : gen_wr_binary
    assign wr_bin[i] = ^wr_gray_sync[8:i];
  end

  // ------------------------------------------------------------
  // Read pointer and issue
  // ------------------------------------------------------------

  logic [8:0]  rd_ptr_q;
  logic [8:0]  rd_gray_q;
  logic        ram_read_q;
  logic [7:0]  ram_addr_q;
  logic [8:0]  level;
  logic [8:0]  avail_q;
  logic [2:0]  fill_q;

  assign level = wr_bin_q - rd_ptr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bin_q   <= '0;
      wr_zero_q  <= 1'b0;
      rd_ptr_q   <= '0;
      rd_gray_q  <= '0;
      ram_read_q <= 1'b0;
      ram_addr_q <= '0;
      avail_q    <= '0;
      fill_q     <= '0;
    end else begin
      wr_bin_q  <= wr_bin;
      wr_zero_q <= (wr_gray_sync == 9'd0);
      rd_gray_q <= rd_ptr_q ^ (rd_ptr_q >> 1);
      avail_q   <= level;
      fill_q[0] <= (level != 9'd0);
      fill_q[1] <= (level > 9'd1);
      fill_q[2] <= (level > 9'd2);
      if (clear) begin
        rd_ptr_q   <= '0;
        ram_read_q <= 1'b0;
      end else begin
        ram_read_q <= issue;
        if (issue) begin
          rd_ptr_q   <= rd_ptr_q + 9'd1;
          ram_addr_q <= rd_ptr_q[7:0];
        end
      end
    end
  end

  assign rd_ptr_gray = rd_gray_q;
  assign ram_read    = ram_read_q;
  assign ram_addr    = ram_addr_q;
  assign fill        = fill_q;
  assign avail       = avail_q;
  assign empty       = (rd_ptr_q == wr_bin_q);
  assign wr_zero     = wr_zero_q;

  // ------------------------------------------------------------
  // Capture register
  // ------------------------------------------------------------

  // Read data enters the capture register with no logic in front of it,
  // because the memory leaves little of the cycle. Its clock is gated
  // instead: the memory output changes only at a read edge, so the
  // register is clocked only at the edge after it. A clear must not stop
  // that edge, because the memory has already read.
  // After reset the register holds zero until the first word lands, where
  // the released one copied the memory's unknown output. The formatter
  // port reads it only in the cycle after a word lands.
  logic        read_done_q;
  logic        capture_clk;
  logic [31:0] capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= ram_read_q;
    end
  end

  rdc_clock_gate u_capture_gate (
    .clk_in      (clk),
    .enable      (read_done_q),
    .test_enable (scan_en),
    .clk_out     (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= ram_data;
    end
  end

  assign capture = capture_q;

endmodule
