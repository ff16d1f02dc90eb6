// ------------------------------------------------------------
// holbeach_rdc.sv   eight-track PR4 read channel, low-power top
// ------------------------------------------------------------

module holbeach_rdc (
  input  logic         clk_smp0,
  input  logic         clk_smp1,
  input  logic         clk_smp2,
  input  logic         clk_smp3,
  input  logic [11:0]  afe_sample0,
  input  logic [11:0]  afe_sample1,
  input  logic [11:0]  afe_sample2,
  input  logic [11:0]  afe_sample3,
  output logic [3:0]   afe_clk_stop,

  input  logic         clk_fmt,
  input  logic         fmt_ready,
  input  logic [3:0]   fmt_stop_req,
  output logic         fmt_valid,
  output logic [31:0]  fmt_data,
  output logic [2:0]   fmt_track,
  output logic [3:0]   fmt_pair_parked,

  input  logic         clk_ring,
  input  logic [8:0]   ring_in,
  output logic [8:0]   ring_out,

  input  logic [143:0] wbus_in,
  output logic [143:0] wbus_out,

  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan inputs are used only once the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out
);

  assign scan_out = '0;

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  logic [3:0] clk_smp;
  logic [3:0] rst_smp_n;
  logic       rst_fmt_n;
  logic       rst_ring_n;
  logic [3:0] pair_reset;

  assign clk_smp = {clk_smp3, clk_smp2, clk_smp1, clk_smp0};

  rdc_reset_ctrl u_reset_ctrl (
    .clk_smp    (clk_smp),
    .clk_fmt    (clk_fmt),
    .clk_ring   (clk_ring),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .pair_reset (pair_reset),
    .rst_smp_n  (rst_smp_n),
    .rst_fmt_n  (rst_fmt_n),
    .rst_ring_n (rst_ring_n)
  );

  // ------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------

  // Partition scan outputs stay open until the flow stitches the chains
  /* verilator lint_off PINCONNECTEMPTY */
  logic [3:0][11:0] afe_sample;
  logic [3:0]       quiesce;
  logic [3:0]       quiesce_done;
  logic [7:0][31:0] track_word;
  logic [7:0]       track_word_valid;
  logic [4:0][8:0]  ring_hop;

  assign afe_sample = {afe_sample3, afe_sample2, afe_sample1, afe_sample0};

  rdc_pair u_pair0 (
    .clk_smp         (clk_smp0),
    .clk_ring        (clk_ring),
    .rst_smp_n       (rst_smp_n[0]),
    .rst_ring_n      (rst_ring_n),
    .afe_sample      (afe_sample[0]),
    .quiesce         (quiesce[0]),
    .quiesce_done    (quiesce_done[0]),
    .trk0_word       (track_word[0]),
    .trk0_word_valid (track_word_valid[0]),
    .trk1_word       (track_word[1]),
    .trk1_word_valid (track_word_valid[1]),
    .ring_in         (ring_hop[0]),
    .ring_out        (ring_hop[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (5'b00000),
    .scan_out        ()
  );

  rdc_pair u_pair1 (
    .clk_smp         (clk_smp1),
    .clk_ring        (clk_ring),
    .rst_smp_n       (rst_smp_n[1]),
    .rst_ring_n      (rst_ring_n),
    .afe_sample      (afe_sample[1]),
    .quiesce         (quiesce[1]),
    .quiesce_done    (quiesce_done[1]),
    .trk0_word       (track_word[2]),
    .trk0_word_valid (track_word_valid[2]),
    .trk1_word       (track_word[3]),
    .trk1_word_valid (track_word_valid[3]),
    .ring_in         (ring_hop[1]),
    .ring_out        (ring_hop[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (5'b00000),
    .scan_out        ()
  );

  rdc_pair u_pair2 (
    .clk_smp         (clk_smp2),
    .clk_ring        (clk_ring),
    .rst_smp_n       (rst_smp_n[2]),
    .rst_ring_n      (rst_ring_n),
    .afe_sample      (afe_sample[2]),
    .quiesce         (quiesce[2]),
    .quiesce_done    (quiesce_done[2]),
    .trk0_word       (track_word[4]),
    .trk0_word_valid (track_word_valid[4]),
    .trk1_word       (track_word[5]),
    .trk1_word_valid (track_word_valid[5]),
    .ring_in         (ring_hop[2]),
    .ring_out        (ring_hop[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (5'b00000),
    .scan_out        ()
  );

  rdc_pair u_pair3 (
    .clk_smp         (clk_smp3),
    .clk_ring        (clk_ring),
    .rst_smp_n       (rst_smp_n[3]),
    .rst_ring_n      (rst_ring_n),
    .afe_sample      (afe_sample[3]),
    .quiesce         (quiesce[3]),
    .quiesce_done    (quiesce_done[3]),
    .trk0_word       (track_word[6]),
    .trk0_word_valid (track_word_valid[6]),
    .trk1_word       (track_word[7]),
    .trk1_word_valid (track_word_valid[7]),
    .ring_in         (ring_hop[3]),
    .ring_out        (ring_hop[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (5'b00000),
    .scan_out        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ------------------------------------------------------------
  // Elastic buffers
  // ------------------------------------------------------------

  logic [7:0]       ovf_toggle;
  logic [7:0]       issue;
  logic [3:0]       read_clear;
  logic [7:0][31:0] capture;
  logic [7:0][2:0]  fill;
  logic [7:0]       empty;
  logic [7:0][8:0]  avail;
  logic [7:0]       wr_zero;
  logic [7:0]       closed_sync;

  rdc_buffer u_buffer0 (
    .clk_smp      (clk_smp0),
    .rst_smp_n    (rst_smp_n[0]),
    .clk_fmt      (clk_fmt),
    .rst_fmt_n    (rst_fmt_n),
    .scan_en      (scan_en),
    .word         (track_word[0]),
    .word_valid   (track_word_valid[0]),
    .quiesce_done (quiesce_done[0]),
    .ovf_toggle   (ovf_toggle[0]),
    .issue        (issue[0]),
    .clear        (read_clear[0]),
    .capture      (capture[0]),
    .fill         (fill[0]),
    .empty        (empty[0]),
    .avail        (avail[0]),
    .wr_zero      (wr_zero[0]),
    .closed_sync  (closed_sync[0])
  );

  rdc_buffer u_buffer1 (
    .clk_smp      (clk_smp0),
    .rst_smp_n    (rst_smp_n[0]),
    .clk_fmt      (clk_fmt),
    .rst_fmt_n    (rst_fmt_n),
    .scan_en      (scan_en),
    .word         (track_word[1]),
    .word_valid   (track_word_valid[1]),
    .quiesce_done (quiesce_done[0]),
    .ovf_toggle   (ovf_toggle[1]),
    .issue        (issue[1]),
    .clear        (read_clear[0]),
    .capture      (capture[1]),
    .fill         (fill[1]),
    .empty        (empty[1]),
    .avail        (avail[1]),
    .wr_zero      (wr_zero[1]),
    .closed_sync  (closed_sync[1])
  );

  rdc_buffer u_buffer2 (
    .clk_smp      (clk_smp1),
    .rst_smp_n    (rst_smp_n[1]),
    .clk_fmt      (clk_fmt),
    .rst_fmt_n    (rst_fmt_n),
    .scan_en      (scan_en),
    .word         (track_word[2]),
    .word_valid   (track_word_valid[2]),
    .quiesce_done (quiesce_done[1]),
    .ovf_toggle   (ovf_toggle[2]),
    .issue        (issue[2]),
    .clear        (read_clear[1]),
    .capture      (capture[2]),
    .fill         (fill[2]),
    .empty        (empty[2]),
    .avail        (avail[2]),
    .wr_zero      (wr_zero[2]),
    .closed_sync  (closed_sync[2])
  );

  rdc_buffer u_buffer3 (
    .clk_smp      (clk_smp1),
    .rst_smp_n    (rst_smp_n[1]),
    .clk_fmt      (clk_fmt),
    .rst_fmt_n    (rst_fmt_n),
    .scan_en      (scan_en),
    .word         (track_word[3]),
    .word_valid   (track_word_valid[3]),
    .quiesce_done (quiesce_done[1]),
    .ovf_toggle   (ovf_toggle[3]),
    .issue        (issue[3]),
    .clear        (read_clear[1]),
    .capture      (capture[3]),
    .fill         (fill[3]),
    .empty        (empty[3]),
    .avail        (avail[3]),
    .wr_zero      (wr_zero[3]),
    .closed_sync  (closed_sync[3])
  );

  rdc_buffer u_buffer4 (
    .clk_smp      (clk_smp2),
    .rst_smp_n    (rst_smp_n[2]),
    .clk_fmt      (clk_fmt),
    .rst_fmt_n    (rst_fmt_n),
    .scan_en      (scan_en),
    .word         (track_word[4]),
    .word_valid   (track_word_valid[4]),
    .quiesce_done (quiesce_done[2]),
    .ovf_toggle   (ovf_toggle[4]),
    .issue        (issue[4]),
    .clear        (read_clear[2]),
    .capture      (capture[4]),
    .fill         (fill[4]),
    .empty        (empty[4]),
    .avail        (avail[4]),
    .wr_zero      (wr_zero[4]),
    .closed_sync  (closed_sync[4])
  );

  rdc_buffer u_buffer5 (
    .clk_smp      (clk_smp2),
    .rst_smp_n    (rst_smp_n[2]),
    .clk_fmt      (clk_fmt),
    .rst_fmt_n    (rst_fmt_n),
    .scan_en      (scan_en),
    .word         (track_word[5]),
    .word_valid   (track_word_valid[5]),
    .quiesce_done (quiesce_done[2]),
    .ovf_toggle   (ovf_toggle[5]),
    .issue        (issue[5]),
    .clear        (read_clear[2]),
    .capture      (capture[5]),
    .fill         (fill[5]),
    .empty        (empty[5]),
    .avail        (avail[5]),
    .wr_zero      (wr_zero[5]),
    .closed_sync  (closed_sync[5])
  );

  rdc_buffer u_buffer6 (
    .clk_smp      (clk_smp3),
    .rst_smp_n    (rst_smp_n[3]),
    .clk_fmt      (clk_fmt),
    .rst_fmt_n    (rst_fmt_n),
    .scan_en      (scan_en),
    .word         (track_word[6]),
    .word_valid   (track_word_valid[6]),
    .quiesce_done (quiesce_done[3]),
    .ovf_toggle   (ovf_toggle[6]),
    .issue        (issue[6]),
    .clear        (read_clear[3]),
    .capture      (capture[6]),
    .fill         (fill[6]),
    .empty        (empty[6]),
    .avail        (avail[6]),
    .wr_zero      (wr_zero[6]),
    .closed_sync  (closed_sync[6])
  );

  rdc_buffer u_buffer7 (
    .clk_smp      (clk_smp3),
    .rst_smp_n    (rst_smp_n[3]),
    .clk_fmt      (clk_fmt),
    .rst_fmt_n    (rst_fmt_n),
    .scan_en      (scan_en),
    .word         (track_word[7]),
    .word_valid   (track_word_valid[7]),
    .quiesce_done (quiesce_done[3]),
    .ovf_toggle   (ovf_toggle[7]),
    .issue        (issue[7]),
    .clear        (read_clear[3]),
    .capture      (capture[7]),
    .fill         (fill[7]),
    .empty        (empty[7]),
    .avail        (avail[7]),
    .wr_zero      (wr_zero[7]),
    .closed_sync  (closed_sync[7])
  );

  // ------------------------------------------------------------
  // Formatter port
  // ------------------------------------------------------------

  logic [3:0] pair_block;
  logic [3:0] pair_inflight;
  logic [3:0] pair_idle;

  rdc_fmt_port u_fmt_port (
    .clk           (clk_fmt),
    .rst_n         (rst_fmt_n),
    .fmt_ready     (fmt_ready),
    .fmt_valid     (fmt_valid),
    .fmt_data      (fmt_data),
    .fmt_track     (fmt_track),
    .fill          (fill),
    .pair_block    (pair_block),
    .issue         (issue),
    .capture       (capture),
    .pair_inflight (pair_inflight),
    .pair_idle     (pair_idle)
  );

  // ------------------------------------------------------------
  // Stop controller
  // ------------------------------------------------------------

  logic [3:0]      ring_stop_req;
  logic [3:0]      discard_toggle;
  logic [3:0][8:0] discard_count;

  rdc_stop_ctrl u_stop_ctrl (
    .clk            (clk_fmt),
    .rst_n          (rst_fmt_n),
    .fmt_stop_req   (fmt_stop_req),
    .ring_stop_req  (ring_stop_req),
    .closed_sync    (closed_sync),
    .empty          (empty),
    .avail          (avail),
    .wr_zero        (wr_zero),
    .pair_inflight  (pair_inflight),
    .pair_idle      (pair_idle),
    .quiesce        (quiesce),
    .pair_reset     (pair_reset),
    .read_clear     (read_clear),
    .pair_block     (pair_block),
    .afe_clk_stop   (afe_clk_stop),
    .parked         (fmt_pair_parked),
    .discard_count  (discard_count),
    .discard_toggle (discard_toggle)
  );

  // ------------------------------------------------------------
  // Ring controller
  // ------------------------------------------------------------

  rdc_ring_ctrl u_ring_ctrl (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .ring_in        (ring_in),
    .ring_out       (ring_hop[0]),
    .stop_req       (ring_stop_req),
    .parked         (fmt_pair_parked),
    .pair_reset     (pair_reset),
    .ovf_toggle     (ovf_toggle),
    .discard_toggle (discard_toggle),
    .discard_count  (discard_count)
  );

  assign ring_out = ring_hop[4];

  // ------------------------------------------------------------
  // Write-data bus, one slice per crossing channel
  // ------------------------------------------------------------

  logic [143:0] wbus_mid;

  rdc_wbus_rank #(.WIDTH(36)) u_wbus_rank1_c0 (
    .clk   (clk_fmt),
    .rst_n (rst_fmt_n),
    .d     (wbus_in[35:0]),
    .q     (wbus_mid[35:0])
  );

  rdc_wbus_rank #(.WIDTH(36)) u_wbus_rank2_c0 (
    .clk   (clk_fmt),
    .rst_n (rst_fmt_n),
    .d     (wbus_mid[35:0]),
    .q     (wbus_out[35:0])
  );

  rdc_wbus_rank #(.WIDTH(36)) u_wbus_rank1_c1 (
    .clk   (clk_fmt),
    .rst_n (rst_fmt_n),
    .d     (wbus_in[71:36]),
    .q     (wbus_mid[71:36])
  );

  rdc_wbus_rank #(.WIDTH(36)) u_wbus_rank2_c1 (
    .clk   (clk_fmt),
    .rst_n (rst_fmt_n),
    .d     (wbus_mid[71:36]),
    .q     (wbus_out[71:36])
  );

  rdc_wbus_rank #(.WIDTH(36)) u_wbus_rank1_c2 (
    .clk   (clk_fmt),
    .rst_n (rst_fmt_n),
    .d     (wbus_in[107:72]),
    .q     (wbus_mid[107:72])
  );

  rdc_wbus_rank #(.WIDTH(36)) u_wbus_rank2_c2 (
    .clk   (clk_fmt),
    .rst_n (rst_fmt_n),
    .d     (wbus_mid[107:72]),
    .q     (wbus_out[107:72])
  );

  rdc_wbus_rank #(.WIDTH(36)) u_wbus_rank1_c3 (
    .clk   (clk_fmt),
    .rst_n (rst_fmt_n),
    .d     (wbus_in[143:108]),
    .q     (wbus_mid[143:108])
  );

  rdc_wbus_rank #(.WIDTH(36)) u_wbus_rank2_c3 (
    .clk   (clk_fmt),
    .rst_n (rst_fmt_n),
    .d     (wbus_mid[143:108]),
    .q     (wbus_out[143:108])
  );

endmodule
