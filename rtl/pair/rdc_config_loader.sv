// ------------------------------------------------------------
// rdc_config_loader.sv   track settings load, stop and status
// ------------------------------------------------------------

module rdc_config_loader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        quiesce,
  output logic        gate_enable,
  output logic        stopped,

  output logic        load_req,
  input  logic        load_ack,
  input  logic        commit_pending,
  output logic        configured,
  output logic        mark_pending,
  output logic        status_toggle,
  output logic [15:0] status_word,
  output logic [3:0]  status_bit,
  output logic [15:0] status_sample,

  input  logic [79:0] held_coef,
  input  logic [3:0]  held_kp,
  input  logic [3:0]  held_ki,
  input  logic [3:0]  held_gain_step,
  input  logic [7:0]  held_ta_thresh,

  output logic [79:0] cfg_coef,
  output logic [3:0]  cfg_kp,
  output logic [3:0]  cfg_ki,
  output logic [3:0]  cfg_gain_step,
  output logic [7:0]  cfg_ta_thresh,
  output logic        cfg_apply,
  output logic        cfg_mark,

  input  logic        at_boundary,
  input  logic        mark_busy,
  input  logic        mark_done,
  input  logic [15:0] mark_word,
  input  logic [3:0]  mark_bit,
  input  logic [15:0] mark_sample
);

  // ------------------------------------------------------------
  // Station crossings
  // ------------------------------------------------------------

  logic ack_sync;
  logic commit_sync;

  rdc_sync #(.WIDTH(2)) u_station_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({commit_pending, load_ack}),
    .q     ({commit_sync, ack_sync})
  );

  // ------------------------------------------------------------
  // Stop at a word boundary
  // ------------------------------------------------------------

  logic stopped_q;
  logic configured_q;
  logic stop_now;

  // The gate closes in the same cycle that the packer reports a boundary,
  // so that no further gated edge can start a new word.
  assign stop_now    = quiesce & at_boundary;
  assign gate_enable = configured_q & ~stopped_q & ~stop_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_q <= 1'b0;
    end else if (stop_now) begin
      stopped_q <= 1'b1;
    end
  end

  assign stopped = stopped_q;

  // ------------------------------------------------------------
  // Load handshake
  // ------------------------------------------------------------

  logic load_req_q;
  logic first_q;
  logic apply_q;
  logic mark_q;
  logic request_open;
  logic want_first;
  logic want_commit;
  logic load_done;

  assign request_open = load_req_q | ack_sync;
  assign want_first   = ~configured_q;
  assign want_commit  = configured_q & commit_sync & ~mark_busy & ~mark_q & ~stopped_q & ~quiesce;
  assign load_done    = load_req_q & ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_req_q   <= 1'b0;
      first_q      <= 1'b0;
      configured_q <= 1'b0;
    end else begin
      if (~request_open & (want_first | want_commit)) begin
        load_req_q <= 1'b1;
        first_q    <= want_first;
      end else if (load_done) begin
        load_req_q <= 1'b0;
        if (first_q) begin
          configured_q <= 1'b1;
        end
      end
    end
  end

  assign load_req   = load_req_q;
  assign configured = configured_q;

  // Shadow settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_coef      <= {72'h0, 8'h40};
      cfg_kp        <= 4'd7;
      cfg_ki        <= 4'd5;
      cfg_gain_step <= 4'd5;
      cfg_ta_thresh <= 8'd8;
    end else if (load_done) begin
      cfg_coef      <= held_coef;
      cfg_kp        <= held_kp;
      cfg_ki        <= held_ki;
      cfg_gain_step <= held_gain_step;
      cfg_ta_thresh <= held_ta_thresh;
    end
  end

  // Apply and mark strobes stay up until one gated edge has taken them.
  // A mark is dropped when a stop begins, because the pair reset that
  // follows reloads the held values anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_q <= 1'b0;
      mark_q  <= 1'b0;
    end else begin
      if (load_done & first_q) begin
        apply_q <= 1'b1;
      end else if (gate_enable) begin
        apply_q <= 1'b0;
      end
      if (load_done & ~first_q & ~quiesce & ~stopped_q) begin
        mark_q <= 1'b1;
      end else if (gate_enable | quiesce) begin
        mark_q <= 1'b0;
      end
    end
  end

  assign cfg_apply = apply_q;
  assign cfg_mark  = mark_q;

  // ------------------------------------------------------------
  // Mark status towards the station
  // ------------------------------------------------------------

  logic done_seen_q;
  logic done_event;
  logic publish_q;
  logic toggle_q;
  logic pending_q;

  // The track holds mark_done while its gate is closed, so each strobe is
  // taken once.
  assign done_event = mark_done & ~done_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen_q   <= 1'b0;
      publish_q     <= 1'b0;
      toggle_q      <= 1'b0;
      pending_q     <= 1'b0;
      status_word   <= '0;
      status_bit    <= '0;
      status_sample <= '0;
    end else begin
      done_seen_q <= mark_done & ~gate_enable;
      publish_q   <= done_event;
      pending_q   <= mark_q | mark_busy;
      if (done_event) begin
        status_word   <= mark_word;
        status_bit    <= mark_bit;
        status_sample <= mark_sample;
      end
      if (publish_q) begin
        toggle_q <= ~toggle_q;
      end
    end
  end

  assign status_toggle = toggle_q;
  assign mark_pending  = pending_q;

endmodule
