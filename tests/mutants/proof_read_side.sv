// ------------------------------------------------------------
// proof_read_side.sv   buffer read side and its reset synchronizer
// ------------------------------------------------------------

module proof_read_side (
  input  logic        clk_fmt,
  input  logic        rst_n,
  input  logic        test_mode,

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

  logic rst_fmt_n;

  rdc_reset_sync #(.STAGES(2)) u_fmt_sync (
    .clk       (clk_fmt),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fmt_n)
  );

  rdc_buffer_rd u_rd (
    .clk         (clk_fmt),
    .rst_n       (rst_fmt_n),
    .wr_ptr_gray (wr_ptr_gray),
    .closed      (closed),
    .rd_ptr_gray (rd_ptr_gray),
    .issue       (issue),
    .clear       (clear),
    .ram_read    (ram_read),
    .ram_addr    (ram_addr),
    .ram_data    (ram_data),
    .capture     (capture),
    .fill        (fill),
    .empty       (empty),
    .avail       (avail),
    .wr_zero     (wr_zero),
    .closed_sync (closed_sync)
  );

endmodule
