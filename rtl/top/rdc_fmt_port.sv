// ------------------------------------------------------------
// rdc_fmt_port.sv   formatter read port and track arbiter
// ------------------------------------------------------------

module rdc_fmt_port (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             fmt_ready,
  output logic             fmt_valid,
  output logic [31:0]      fmt_data,
  output logic [2:0]       fmt_track,

  input  logic [7:0][2:0]  fill,
  input  logic [3:0]       pair_block,
  output logic [7:0]       issue,
  input  logic [7:0][31:0] capture,

  output logic [3:0]       pair_inflight,
  output logic [3:0]       pair_idle
);

  localparam int CREDITS = 8;

  // ------------------------------------------------------------
  // Credits and arbitration
  // ------------------------------------------------------------

  logic [7:0][2:0] fill_q;
  logic [7:0] issue_q;
  logic [7:0] issue_late_q;
  logic [7:0] above_q;
  logic [3:0] outstanding_q;
  logic [7:0] request;
  logic [7:0] request_above;
  logic [7:0] grant;
  logic [7:0] grant_low;
  logic [7:0] grant_above;
  logic       any_above;
  logic       credit_ok;
  logic       granted;
  logic [2:0] grant_track;
  logic       pop;

  assign credit_ok = (outstanding_q < 4'(CREDITS));

  // The fill levels are registered again here, so that no path crosses the
  // buffer column twice in one cycle. They lag by two issues, so a track
  // is asked only while it keeps a word after the issues of both cycles.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      request[t] = (fill_q[t][2] | (fill_q[t][1] & ~(issue_q[t] & issue_late_q[t])) | (fill_q[t][0] & ~issue_q[t] & ~issue_late_q[t]))
                 & ~pair_block[t/2];
    end
  end

  // Round robin, searching upwards from the track after the last grant
  assign request_above = request & above_q;
  assign any_above     = |request_above;

  always_comb begin
    logic seen_low;
    logic seen_above;
    seen_low   = 1'b0;
    seen_above = 1'b0;
    for (int t = 0; t < 8; t++) begin
      grant_low[t]   = request[t] & ~seen_low;
      grant_above[t] = request_above[t] & ~seen_above;
      seen_low       = seen_low | request[t];
      seen_above     = seen_above | request_above[t];
    end
  end

  assign grant   = (any_above ? grant_above : grant_low) & {8{credit_ok}};
  assign granted = (|request) & credit_ok;

  always_comb begin
    grant_track = 3'd0;
    for (int t = 0; t < 8; t++) begin
      if (grant[t]) begin
        grant_track = 3'(t);
      end
    end
  end

  assign issue = grant;
  assign pop   = fmt_valid & fmt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q        <= '0;
      issue_q       <= '0;
      issue_late_q  <= '0;
      above_q       <= '0;
      outstanding_q <= '0;
    end else begin
      fill_q       <= fill;
      issue_q      <= grant;
      issue_late_q <= issue_q;
      if (granted) begin
        above_q <= ~(grant | (grant - 8'd1));
      end
      if (granted & ~pop) begin
        outstanding_q <= outstanding_q + 4'd1;
      end else if (~granted & pop) begin
        outstanding_q <= outstanding_q - 4'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Read pipeline: memory, capture, skid load
  // ------------------------------------------------------------

  logic [2:0] stage_valid_q;
  logic [2:0] stage_track_q [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      for (int s = 0; s < 3; s++) begin
        stage_track_q[s] <= '0;
      end
    end else begin
      stage_valid_q    <= {stage_valid_q[1:0], granted};
      stage_track_q[0] <= grant_track;
      stage_track_q[1] <= stage_track_q[0];
      stage_track_q[2] <= stage_track_q[1];
    end
  end

  always_comb begin
    pair_inflight = '0;
    for (int s = 0; s < 3; s++) begin
      if (stage_valid_q[s]) begin
        pair_inflight[stage_track_q[s][2:1]] = 1'b1;
      end
    end
  end

  logic [31:0] load_data;

  always_comb begin
    load_data = '0;
    for (int t = 0; t < 8; t++) begin
      if (stage_track_q[2] == 3'(t)) begin
        load_data = capture[t];
      end
    end
  end

  // ------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------

  logic [34:0] skid_q [CREDITS];
  logic [2:0]  skid_wr_q;
  logic [2:0]  skid_rd_q;
  logic [3:0]  skid_count_q;
  logic        skid_push;
  logic        skid_pop;
  logic        out_load;

  assign out_load  = ~fmt_valid | fmt_ready;
  assign skid_push = stage_valid_q[2];
  assign skid_pop  = out_load & (skid_count_q != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < CREDITS; e++) begin
        skid_q[e] <= '0;
      end
      skid_wr_q    <= '0;
      skid_rd_q    <= '0;
      skid_count_q <= '0;
    end else begin
      if (skid_push) begin
        skid_q[skid_wr_q] <= {stage_track_q[2], load_data};
        skid_wr_q         <= skid_wr_q + 3'd1;
      end
      if (skid_pop) begin
        skid_rd_q <= skid_rd_q + 3'd1;
      end
      if (skid_push & ~skid_pop) begin
        skid_count_q <= skid_count_q + 4'd1;
      end else if (~skid_push & skid_pop) begin
        skid_count_q <= skid_count_q - 4'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------

  logic        valid_q;
  logic [31:0] data_q;
  logic [2:0]  track_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q  <= '0;
      track_q <= '0;
    end else if (out_load) begin
      valid_q <= skid_pop;
      if (skid_pop) begin
        {track_q, data_q} <= skid_q[skid_rd_q];
      end
    end
  end

  assign fmt_valid = valid_q;
  assign fmt_data  = data_q;
  assign fmt_track = track_q;

  // ------------------------------------------------------------
  // Words of each pair still owed to the formatter
  // ------------------------------------------------------------

  // Issues are counted from the first pipeline stage, and the stages
  // themselves are added to the idle test.
  logic [3:0] pair_words_q [4];
  logic [3:0] pair_enter;
  logic [3:0] pair_leave;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_enter[k] = stage_valid_q[0] & (stage_track_q[0][2:1] == 2'(k));
      pair_leave[k] = pop & (track_q[2:1] == 2'(k));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        pair_words_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (pair_enter[k] & ~pair_leave[k]) begin
          pair_words_q[k] <= pair_words_q[k] + 4'd1;
        end else if (~pair_enter[k] & pair_leave[k]) begin
          pair_words_q[k] <= pair_words_q[k] - 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_idle[k] = (pair_words_q[k] == 4'd0) & ~pair_inflight[k];
    end
  end

endmodule
