// ------------------------------------------------------------
// rdc_pair.sv   partition of two read channel tracks
// ------------------------------------------------------------

module rdc_pair #(
  parameter int FIR_TAPS = 6
) (
  input  logic        clk_smp,
  input  logic        clk_ring,
  input  logic        rst_smp_n,
  input  logic        rst_ring_n,
  input  logic [11:0] afe_sample,
  input  logic        quiesce,
  output logic        quiesce_done,
  output logic [31:0] trk0_word,
  output logic        trk0_word_valid,
  output logic [31:0] trk1_word,
  output logic        trk1_word_valid,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,
  input  logic        scan_en,
  // Test mode and scan inputs are used only once the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  scan_out
);

  assign scan_out = '0;

  // ------------------------------------------------------------
  // Quiesce crossing
  // ------------------------------------------------------------

  logic quiesce_sync;

  rdc_sync #(.WIDTH(1)) u_quiesce_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (quiesce),
    .q     (quiesce_sync)
  );

  // ------------------------------------------------------------
  // Ring station
  // ------------------------------------------------------------

  logic [1:0]       load_req;
  logic [1:0]       load_ack;
  logic [1:0]       commit_pending;
  logic [1:0]       configured;
  logic [1:0]       mark_pending;
  logic [1:0]       status_toggle;
  logic [1:0][15:0] status_word;
  logic [1:0][3:0]  status_bit;
  logic [1:0][15:0] status_sample;
  logic [1:0][79:0] held_coef;
  logic [1:0][3:0]  held_kp;
  logic [1:0][3:0]  held_ki;
  logic [1:0][3:0]  held_gain_step;
  logic [1:0][7:0]  held_ta_thresh;

  rdc_ring_station #(.FIR_TAPS(FIR_TAPS)) u_station (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .scan_en        (scan_en),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .load_req       (load_req),
    .load_ack       (load_ack),
    .commit_pending (commit_pending),
    .configured     (configured),
    .mark_busy      (mark_pending),
    .status_toggle  (status_toggle),
    .status_word    (status_word),
    .status_bit     (status_bit),
    .status_sample  (status_sample),
    .held_coef      (held_coef),
    .held_kp        (held_kp),
    .held_ki        (held_ki),
    .held_gain_step (held_gain_step),
    .held_ta_thresh (held_ta_thresh)
  );

  // ------------------------------------------------------------
  // Tracks
  // ------------------------------------------------------------

  logic [1:0]       gate_enable;
  logic [1:0]       stopped;
  logic [1:0]       track_clk;
  logic [1:0][79:0] cfg_coef;
  logic [1:0][3:0]  cfg_kp;
  logic [1:0][3:0]  cfg_ki;
  logic [1:0][3:0]  cfg_gain_step;
  logic [1:0][7:0]  cfg_ta_thresh;
  logic [1:0]       cfg_apply;
  logic [1:0]       cfg_mark;
  logic [1:0][31:0] word;
  logic [1:0]       word_valid;
  logic [1:0]       at_boundary;
  logic [1:0]       mark_busy;
  logic [1:0]       mark_done;
  logic [1:0][15:0] mark_word;
  logic [1:0][3:0]  mark_bit;
  logic [1:0][15:0] mark_sample;

  rdc_config_loader u_trk0_loader (
    .clk            (clk_smp),
    .rst_n          (rst_smp_n),
    .quiesce        (quiesce_sync),
    .gate_enable    (gate_enable[0]),
    .stopped        (stopped[0]),
    .load_req       (load_req[0]),
    .load_ack       (load_ack[0]),
    .commit_pending (commit_pending[0]),
    .configured     (configured[0]),
    .mark_pending   (mark_pending[0]),
    .status_toggle  (status_toggle[0]),
    .status_word    (status_word[0]),
    .status_bit     (status_bit[0]),
    .status_sample  (status_sample[0]),
    .held_coef      (held_coef[0]),
    .held_kp        (held_kp[0]),
    .held_ki        (held_ki[0]),
    .held_gain_step (held_gain_step[0]),
    .held_ta_thresh (held_ta_thresh[0]),
    .cfg_coef       (cfg_coef[0]),
    .cfg_kp         (cfg_kp[0]),
    .cfg_ki         (cfg_ki[0]),
    .cfg_gain_step  (cfg_gain_step[0]),
    .cfg_ta_thresh  (cfg_ta_thresh[0]),
    .cfg_apply      (cfg_apply[0]),
    .cfg_mark       (cfg_mark[0]),
    .at_boundary    (at_boundary[0]),
    .mark_busy      (mark_busy[0]),
    .mark_done      (mark_done[0]),
    .mark_word      (mark_word[0]),
    .mark_bit       (mark_bit[0]),
    .mark_sample    (mark_sample[0])
  );

  rdc_config_loader u_trk1_loader (
    .clk            (clk_smp),
    .rst_n          (rst_smp_n),
    .quiesce        (quiesce_sync),
    .gate_enable    (gate_enable[1]),
    .stopped        (stopped[1]),
    .load_req       (load_req[1]),
    .load_ack       (load_ack[1]),
    .commit_pending (commit_pending[1]),
    .configured     (configured[1]),
    .mark_pending   (mark_pending[1]),
    .status_toggle  (status_toggle[1]),
    .status_word    (status_word[1]),
    .status_bit     (status_bit[1]),
    .status_sample  (status_sample[1]),
    .held_coef      (held_coef[1]),
    .held_kp        (held_kp[1]),
    .held_ki        (held_ki[1]),
    .held_gain_step (held_gain_step[1]),
    .held_ta_thresh (held_ta_thresh[1]),
    .cfg_coef       (cfg_coef[1]),
    .cfg_kp         (cfg_kp[1]),
    .cfg_ki         (cfg_ki[1]),
    .cfg_gain_step  (cfg_gain_step[1]),
    .cfg_ta_thresh  (cfg_ta_thresh[1]),
    .cfg_apply      (cfg_apply[1]),
    .cfg_mark       (cfg_mark[1]),
    .at_boundary    (at_boundary[1]),
    .mark_busy      (mark_busy[1]),
    .mark_done      (mark_done[1]),
    .mark_word      (mark_word[1]),
    .mark_bit       (mark_bit[1]),
    .mark_sample    (mark_sample[1])
  );

  rdc_clock_gate u_trk0_gate (
    .clk_in      (clk_smp),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .clk_out     (track_clk[0])
  );

  rdc_clock_gate u_trk1_gate (
    .clk_in      (clk_smp),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .clk_out     (track_clk[1])
  );

  rdc_track #(.FIR_TAPS(FIR_TAPS)) u_trk0 (
    .clk           (track_clk[0]),
    .rst_n         (rst_smp_n),
    .scan_en       (scan_en),
    .sample        (afe_sample[5:0]),
    .cfg_coef      (cfg_coef[0]),
    .cfg_kp        (cfg_kp[0]),
    .cfg_ki        (cfg_ki[0]),
    .cfg_gain_step (cfg_gain_step[0]),
    .cfg_ta_thresh (cfg_ta_thresh[0]),
    .cfg_apply     (cfg_apply[0]),
    .cfg_mark      (cfg_mark[0]),
    .word          (word[0]),
    .word_valid    (word_valid[0]),
    .at_boundary   (at_boundary[0]),
    .mark_busy     (mark_busy[0]),
    .mark_done     (mark_done[0]),
    .mark_word     (mark_word[0]),
    .mark_bit      (mark_bit[0]),
    .mark_sample   (mark_sample[0])
  );

  rdc_track #(.FIR_TAPS(FIR_TAPS)) u_trk1 (
    .clk           (track_clk[1]),
    .rst_n         (rst_smp_n),
    .scan_en       (scan_en),
    .sample        (afe_sample[11:6]),
    .cfg_coef      (cfg_coef[1]),
    .cfg_kp        (cfg_kp[1]),
    .cfg_ki        (cfg_ki[1]),
    .cfg_gain_step (cfg_gain_step[1]),
    .cfg_ta_thresh (cfg_ta_thresh[1]),
    .cfg_apply     (cfg_apply[1]),
    .cfg_mark      (cfg_mark[1]),
    .word          (word[1]),
    .word_valid    (word_valid[1]),
    .at_boundary   (at_boundary[1]),
    .mark_busy     (mark_busy[1]),
    .mark_done     (mark_done[1]),
    .mark_word     (mark_word[1]),
    .mark_bit      (mark_bit[1]),
    .mark_sample   (mark_sample[1])
  );

  // ------------------------------------------------------------
  // Word outputs and stop report
  // ------------------------------------------------------------

  // A word strobe of a track whose gate has just closed stays high, so it is
  // passed on once and then held back.
  logic [1:0]       taken_q;
  logic [1:0]       word_event;
  logic [1:0][31:0] word_q;
  logic [1:0]       word_valid_q;
  logic             quiesce_done_q;

  assign word_event = word_valid & ~taken_q;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      taken_q        <= '0;
      word_q         <= '0;
      word_valid_q   <= '0;
      quiesce_done_q <= 1'b0;
    end else begin
      taken_q        <= word_valid & ~gate_enable;
      word_valid_q   <= word_event;
      quiesce_done_q <= &stopped;
      for (int t = 0; t < 2; t++) begin
        if (word_event[t]) begin
          word_q[t] <= word[t];
        end
      end
    end
  end

  assign trk0_word       = word_q[0];
  assign trk0_word_valid = word_valid_q[0];
  assign trk1_word       = word_q[1];
  assign trk1_word_valid = word_valid_q[1];
  assign quiesce_done    = quiesce_done_q;

endmodule
