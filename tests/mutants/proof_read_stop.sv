// ------------------------------------------------------------
// proof_read_stop.sv   read side of track 5 with the stop controller
// ------------------------------------------------------------

module proof_read_stop (
  input  logic            clk_fmt,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic [8:0]      wr_ptr_gray,
  input  logic            closed,
  output logic [8:0]      rd_ptr_gray,

  input  logic            issue,
  output logic            ram_read,
  output logic [7:0]      ram_addr,
  input  logic [31:0]     ram_data,
  output logic [31:0]     capture,
  output logic [2:0]      fill,

  input  logic [3:0]      fmt_stop_req,
  input  logic [3:0]      ring_stop_req,
  input  logic [7:0]      other_closed_sync,
  input  logic [7:0]      other_empty,
  input  logic [7:0][8:0] other_avail,
  input  logic [7:0]      other_wr_zero,
  input  logic [3:0]      pair_inflight,
  input  logic [3:0]      pair_idle,
  output logic [3:0]      quiesce,
  output logic [3:0]      pair_reset,
  output logic [3:0]      read_clear,
  output logic [3:0]      pair_block,
  output logic [3:0]      afe_clk_stop,
  output logic [3:0]      parked,
  output logic [3:0][8:0] discard_count,
  output logic [3:0]      discard_toggle
);

  // ------------------------------------------------------------
  // Formatter reset
  // ------------------------------------------------------------

  logic rst_fmt_n;

  rdc_reset_sync #(.STAGES(2)) u_fmt_sync (
    .clk       (clk_fmt),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fmt_n)
  );

  // ------------------------------------------------------------
  // Read side of track 5, cleared with pair 2
  // ------------------------------------------------------------

  logic       closed_sync;
  logic       empty;
  logic [8:0] avail;
  logic       wr_zero;

  rdc_buffer_rd u_rd (
    .clk         (clk_fmt),
    .rst_n       (rst_fmt_n),
    .wr_ptr_gray (wr_ptr_gray),
    .closed      (closed),
    .rd_ptr_gray (rd_ptr_gray),
    .issue       (issue),
    .clear       (read_clear[2]),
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

  // ------------------------------------------------------------
  // Stop controller, the other tracks from the ports
  // ------------------------------------------------------------

  logic [7:0]      all_closed_sync;
  logic [7:0]      all_empty;
  logic [7:0][8:0] all_avail;
  logic [7:0]      all_wr_zero;

  always_comb begin
    all_closed_sync    = other_closed_sync;
    all_empty          = other_empty;
    all_avail          = other_avail;
    all_wr_zero        = other_wr_zero;
    all_closed_sync[5] = closed_sync;
    all_empty[5]       = empty;
    all_avail[5]       = avail;
    all_wr_zero[5]     = wr_zero;
  end

  rdc_stop_ctrl u_stop_ctrl (
    .clk            (clk_fmt),
    .rst_n          (rst_fmt_n),
    .fmt_stop_req   (fmt_stop_req),
    .ring_stop_req  (ring_stop_req),
    .closed_sync    (all_closed_sync),
    .empty          (all_empty),
    .avail          (all_avail),
    .wr_zero        (all_wr_zero),
    .pair_inflight  (pair_inflight),
    .pair_idle      (pair_idle),
    .quiesce        (quiesce),
    .pair_reset     (pair_reset),
    .read_clear     (read_clear),
    .pair_block     (pair_block),
    .afe_clk_stop   (afe_clk_stop),
    .parked         (parked),
    .discard_count  (discard_count),
    .discard_toggle (discard_toggle)
  );

endmodule
