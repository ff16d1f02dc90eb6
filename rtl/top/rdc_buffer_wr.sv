// ------------------------------------------------------------
// rdc_buffer_wr.sv   buffer write side, sample clock
// ------------------------------------------------------------

module rdc_buffer_wr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] word,
  input  logic        word_valid,
  input  logic        quiesce_done,

  output logic        ram_write,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_data,

  output logic [8:0]  wr_ptr_gray,
  input  logic [8:0]  rd_ptr_gray,
  output logic        closed,
  output logic        ovf_toggle
);

  // ------------------------------------------------------------
  // Read pointer crossing
  // ------------------------------------------------------------

  logic [8:0] rd_gray_sync;
  logic [8:0] rd_bin_q;
  logic [8:0] rd_bin;

  rdc_sync #(.WIDTH(9)) u_rd_ptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_ptr_gray),
    .q     (rd_gray_sync)
  );

  for (genvar i = 0; i < 9; i++) begin : gen_rd_binary
    assign rd_bin[i] = ^rd_gray_sync[8:i];
  end

  // ------------------------------------------------------------
  // Write pointer and memory write
  // ------------------------------------------------------------

  logic [8:0] wr_ptr_q;
  logic       full;
  logic       accept;
  logic       ram_write_q;
  logic [7:0] ram_addr_q;
  logic [31:0] ram_data_q;
  logic [8:0] wr_gray_q;
  logic       ovf_q;

  assign full   = (wr_ptr_q[8] != rd_bin_q[8]) & (wr_ptr_q[7:0] == rd_bin_q[7:0]);
  assign accept = word_valid & ~full;

  // The memory write follows the pointer by one cycle and the Gray copy is
  // published with it, so the read side never sees an unwritten word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin_q    <= '0;
      wr_ptr_q    <= '0;
      ram_write_q <= 1'b0;
      ram_addr_q  <= '0;
      ram_data_q  <= '0;
      wr_gray_q   <= '0;
      ovf_q       <= 1'b0;
    end else begin
      rd_bin_q    <= rd_bin;
      ram_write_q <= accept;
      wr_gray_q   <= wr_ptr_q ^ (wr_ptr_q >> 1);
      if (accept) begin
        wr_ptr_q   <= wr_ptr_q + 9'd1;
        ram_addr_q <= wr_ptr_q[7:0];
        ram_data_q <= word;
      end
      if (word_valid & full) begin
        ovf_q <= ~ovf_q;
      end
    end
  end

  assign ram_write   = ram_write_q;
  assign ram_addr    = ram_addr_q;
  assign ram_data    = ram_data_q;
  assign wr_ptr_gray = wr_gray_q;
  assign ovf_toggle  = ovf_q;

  // ------------------------------------------------------------
  // Close after the final pointer
  // ------------------------------------------------------------

  logic       busy;
  logic       quiet_q;
  logic       closed_q;

  assign busy = word_valid | ram_write_q | (wr_gray_q != (wr_ptr_q ^ (wr_ptr_q >> 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q  <= 1'b0;
      closed_q <= 1'b0;
    end else if (~quiesce_done | busy) begin
      quiet_q  <= 1'b0;
      closed_q <= 1'b0;
    end else begin
      quiet_q  <= 1'b1;
      closed_q <= quiet_q;
    end
  end

  assign closed = closed_q;

endmodule
