// ------------------------------------------------------------
// rdc_buffer.sv   elastic buffer of one track, gated capture
// ------------------------------------------------------------

module rdc_buffer (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_fmt,
  input  logic        rst_fmt_n,
  input  logic        scan_en,

  input  logic [31:0] word,
  input  logic        word_valid,
  input  logic        quiesce_done,
  output logic        ovf_toggle,

  input  logic        issue,
  input  logic        clear,
  output logic [31:0] capture,
  output logic [2:0]  fill,
  output logic        empty,
  output logic [8:0]  avail,
  output logic        wr_zero,
  output logic        closed_sync
);

  logic        ram_write;
  logic [7:0]  ram_write_addr;
  logic [31:0] ram_write_data;
  logic        ram_read;
  logic [7:0]  ram_read_addr;
  logic [31:0] ram_read_data;
  logic [8:0]  wr_ptr_gray;
  logic [8:0]  rd_ptr_gray;
  logic        closed;

  rdc_buffer_wr u_wr (
    .clk          (clk_smp),
    .rst_n        (rst_smp_n),
    .word         (word),
    .word_valid   (word_valid),
    .quiesce_done (quiesce_done),
    .ram_write    (ram_write),
    .ram_addr     (ram_write_addr),
    .ram_data     (ram_write_data),
    .wr_ptr_gray  (wr_ptr_gray),
    .rd_ptr_gray  (rd_ptr_gray),
    .closed       (closed),
    .ovf_toggle   (ovf_toggle)
  );

  rdc_buffer_ram u_ram (
    .clk_write    (clk_smp),
    .write_enable (ram_write),
    .write_addr   (ram_write_addr),
    .write_data   (ram_write_data),
    .clk_read     (clk_fmt),
    .read_enable  (ram_read),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data)
  );

  rdc_buffer_rd u_rd (
    .clk         (clk_fmt),
    .rst_n       (rst_fmt_n),
    .scan_en     (scan_en),
    .wr_ptr_gray (wr_ptr_gray),
    .closed      (closed),
    .rd_ptr_gray (rd_ptr_gray),
    .issue       (issue),
    .clear       (clear),
    .ram_read    (ram_read),
    .ram_addr    (ram_read_addr),
    .ram_data    (ram_read_data),
    .capture     (capture),
    .fill        (fill),
    .empty       (empty),
    .avail       (avail),
    .wr_zero     (wr_zero),
    .closed_sync (closed_sync)
  );

endmodule
