// ------------------------------------------------------------
// rdc_ring_station.sv   ring station and held track settings
// ------------------------------------------------------------

module rdc_ring_station #(
  parameter int FIR_TAPS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [8:0]       ring_in,
  output logic [8:0]       ring_out,

  input  logic [1:0]       load_req,
  output logic [1:0]       load_ack,
  output logic [1:0]       commit_pending,
  input  logic [1:0]       configured,
  input  logic [1:0]       mark_busy,
  input  logic [1:0]       status_toggle,
  input  logic [1:0][15:0] status_word,
  input  logic [1:0][3:0]  status_bit,
  input  logic [1:0][15:0] status_sample,

  output logic [1:0][79:0] held_coef,
  output logic [1:0][3:0]  held_kp,
  output logic [1:0][3:0]  held_ki,
  output logic [1:0][3:0]  held_gain_step,
  output logic [1:0][7:0]  held_ta_thresh
);

  // ------------------------------------------------------------
  // Loader crossings
  // ------------------------------------------------------------

  logic [1:0] req_sync;
  logic [1:0] configured_sync;
  logic [1:0] busy_sync;
  logic [1:0] toggle_sync;

  rdc_sync #(.WIDTH(8)) u_loader_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({status_toggle, mark_busy, configured, load_req}),
    .q     ({toggle_sync, busy_sync, configured_sync, req_sync})
  );

  // ------------------------------------------------------------
  // Symbol decode
  // ------------------------------------------------------------

  logic       is_head;
  logic [1:0] head_cmd;
  logic       head_ack;
  logic       head_err;
  logic [3:0] head_hop;
  logic       take;
  logic       take_write;
  logic       refuse;

  logic [1:0] slot_q;
  logic       own_read_q;
  logic       own_write_q;
  logic       refused_q;
  logic [7:0] addr_q;
  logic [7:0] read_value;
  logic [1:0] frozen_q;
  logic       write_busy;
  logic       write_now;
  logic       write_track;
  logic [4:0] write_offset;
  logic [7:0] write_data;

  assign is_head    = ring_in[8];
  assign head_cmd   = ring_in[7:6];
  assign head_ack   = ring_in[5];
  assign head_err   = ring_in[4];
  assign head_hop   = ring_in[3:0];
  assign take       = is_head & ~head_ack & (head_hop == 4'd0) & (head_cmd == 2'b01 | head_cmd == 2'b10);
  assign take_write = take & (head_cmd == 2'b10);

  // The address is unknown when the header passes, so a pending load of
  // either track refuses every write owned while it is pending.
  assign refuse = take_write & (|frozen_q);

  // A write accepted at its header must land before a load may freeze the
  // values. The freeze may share the edge of the write itself, so that a
  // stream of writes cannot hold a load off.
  assign write_busy = (take_write & ~refuse) | ((slot_q == 2'd1) & own_write_q & ~refused_q);

  assign write_now    = (slot_q == 2'd2) & ~is_head & own_write_q & ~refused_q;
  assign write_track  = addr_q[5];
  assign write_offset = addr_q[4:0];
  assign write_data   = ring_in[7:0];

  // ------------------------------------------------------------
  // Frame tracking and forwarding
  // ------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out    <= '0;
      slot_q      <= 2'd0;
      own_read_q  <= 1'b0;
      own_write_q <= 1'b0;
      refused_q   <= 1'b0;
      addr_q      <= '0;
    end else begin
      if (is_head) begin
        slot_q      <= 2'd1;
        own_read_q  <= take & (head_cmd == 2'b01);
        own_write_q <= take_write;
        refused_q   <= refuse;
        if (take) begin
          ring_out <= {1'b1, head_cmd, 1'b1, refuse, head_hop};
        end else if (~head_ack & (head_hop != 4'd0)) begin
          ring_out <= {1'b1, head_cmd, head_ack, head_err, head_hop - 4'd1};
        end else begin
          ring_out <= ring_in;
        end
      end else if (slot_q == 2'd1) begin
        slot_q   <= 2'd2;
        addr_q   <= ring_in[7:0];
        ring_out <= ring_in;
      end else if (slot_q == 2'd2) begin
        slot_q      <= 2'd0;
        own_read_q  <= 1'b0;
        own_write_q <= 1'b0;
        refused_q   <= 1'b0;
        if (own_read_q) begin
          ring_out <= {1'b0, read_value};
        end else begin
          ring_out <= ring_in;
        end
      end else begin
        ring_out <= ring_in;
      end
    end
  end

  // ------------------------------------------------------------
  // Held settings, status and load handshake per track
  // ------------------------------------------------------------

  logic [7:0]  coef_track      [2][10];
  logic [3:0]  kp_track        [2];
  logic [3:0]  ki_track        [2];
  logic [3:0]  gain_step_track [2];
  logic [7:0]  ta_thresh_track [2];
  logic [15:0] load_word_track [2];
  logic [3:0]  load_bit_track  [2];
  logic [15:0] load_sample_track [2];
  logic [1:0]  toggle_changed;
  logic [1:0]  stage_take;
  logic [1:0]  load_take;
  logic [15:0] stage_word_q;
  logic [3:0]  stage_bit_q;
  logic [15:0] stage_sample_q;

  for (genvar t = 0; t < 2; t++) begin : gen_track
    logic        write_here;
    logic [3:0]  kp_q;
    logic [3:0]  ki_q;
    logic [3:0]  gain_step_q;
    logic [7:0]  ta_thresh_q;
    logic        frozen;
    logic        commit;
    logic        toggle_seen;
    logic [15:0] load_word_q;
    logic [3:0]  load_bit_q;
    logic [15:0] load_sample_q;

    assign write_here = write_now & (addr_q[7:6] == 2'b00) & (write_track == t[0]);

    // Coefficients
    for (genvar i = 0; i < 10; i++) begin : gen_coef
      if (i < FIR_TAPS) begin : gen_used
        logic [7:0] coef_q;
        logic       coef_clk;

        rdc_clock_gate u_coef_gate (
          .clk_in      (clk),
          .enable      (write_here & (write_offset == i[4:0])),
          .test_enable (scan_en),
          .clk_out     (coef_clk)
        );

        always_ff @(posedge coef_clk or negedge rst_n) begin
          if (!rst_n) begin
            coef_q <= (i == 0) ? 8'h40 : 8'h00;
          end else begin
            coef_q <= write_data;
          end
        end

        assign coef_track[t][i] = coef_q;
      end else begin : gen_unused
        assign coef_track[t][i] = 8'h00;
      end
    end

    // Loop settings
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        kp_q        <= 4'd7;
        ki_q        <= 4'd5;
        gain_step_q <= 4'd5;
      end else if (write_here) begin
        if (write_offset == 5'h0A) begin
          kp_q <= write_data[3:0];
        end
        if (write_offset == 5'h0B) begin
          ki_q <= write_data[3:0];
        end
        if (write_offset == 5'h0C) begin
          gain_step_q <= write_data[3:0];
        end
      end
    end

    // Asperity threshold
    logic ta_thresh_clk;

    rdc_clock_gate u_ta_thresh_gate (
      .clk_in      (clk),
      .enable      (write_here & (write_offset == 5'h0D)),
      .test_enable (scan_en),
      .clk_out     (ta_thresh_clk)
    );

    always_ff @(posedge ta_thresh_clk or negedge rst_n) begin
      if (!rst_n) begin
        ta_thresh_q <= 8'd8;
      end else begin
        ta_thresh_q <= write_data;
      end
    end

    // Load handshake
    logic freeze;
    logic commit_write;

    assign freeze       = ~frozen & req_sync[t] & ~write_busy;
    assign commit_write = write_here & (write_offset == 5'h16) & write_data[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frozen <= 1'b0;
        commit <= 1'b0;
      end else begin
        if (freeze) begin
          frozen <= 1'b1;
        end else if (frozen & ~req_sync[t]) begin
          frozen <= 1'b0;
        end
        if (commit_write) begin
          commit <= 1'b1;
        end else if (freeze) begin
          commit <= 1'b0;
        end
      end
    end

    // Mark status: the toggle is compared one cycle late, so that a pair
    // reset, which clears it together with configured, is seen as not
    // configured first. A change waits while the stage holds the other
    // track's record.
    logic toggle_late;
    logic load_clk;

    assign toggle_changed[t] = toggle_late ^ toggle_seen;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        toggle_late <= 1'b0;
        toggle_seen <= 1'b0;
      end else begin
        toggle_late <= toggle_sync[t];
        if (stage_take[t] | ~configured_sync[t]) begin
          toggle_seen <= toggle_late;
        end
      end
    end

    rdc_clock_gate u_load_gate (
      .clk_in      (clk),
      .enable      (load_take[t]),
      .test_enable (scan_en),
      .clk_out     (load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        load_word_q   <= '0;
        load_bit_q    <= '0;
        load_sample_q <= '0;
      end else begin
        load_word_q   <= stage_word_q;
        load_bit_q    <= stage_bit_q;
        load_sample_q <= stage_sample_q;
      end
    end

    assign frozen_q[t]          = frozen;
    assign commit_pending[t]    = commit;
    assign kp_track[t]          = kp_q;
    assign ki_track[t]          = ki_q;
    assign gain_step_track[t]   = gain_step_q;
    assign ta_thresh_track[t]   = ta_thresh_q;
    assign load_word_track[t]   = load_word_q;
    assign load_bit_track[t]    = load_bit_q;
    assign load_sample_track[t] = load_sample_q;

    for (genvar i = 0; i < 10; i++) begin : gen_held
      assign held_coef[t][8*i +: 8] = coef_track[t][i];
    end
    assign held_kp[t]        = kp_q;
    assign held_ki[t]        = ki_q;
    assign held_gain_step[t] = gain_step_q;
    assign held_ta_thresh[t] = ta_thresh_q;
  end

  assign load_ack = frozen_q;

  // ------------------------------------------------------------
  // Mark record stage
  // ------------------------------------------------------------

  // A pair reset clears the loader's mark record, its toggle and configured
  // at once, at any point of the clk_ring cycle. The record is therefore
  // taken into the stage first, and moved to the LOAD registers only if
  // configured, sampled one edge after the stage was loaded, still reads 1.
  // A record taken during or after the reset is dropped.
  logic [2:0] confirm_q;
  logic       stage_track;
  logic       stage_kept;
  logic       stage_clk;

  assign stage_take[0] = toggle_changed[0] & configured_sync[0] & ~|confirm_q;
  assign stage_take[1] = toggle_changed[1] & configured_sync[1] & ~|confirm_q & ~stage_take[0];
  assign stage_kept    = configured_sync[stage_track];
  assign load_take[0]  = confirm_q[2] & stage_kept & ~stage_track;
  assign load_take[1]  = confirm_q[2] & stage_kept & stage_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confirm_q   <= '0;
      stage_track <= 1'b0;
    end else if (|stage_take) begin
      confirm_q   <= 3'b001;
      stage_track <= stage_take[1];
    end else begin
      confirm_q <= {confirm_q[1:0], 1'b0} & {3{stage_kept}};
    end
  end

  rdc_clock_gate u_stage_gate (
    .clk_in      (clk),
    .enable      (|stage_take),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_word_q   <= '0;
      stage_bit_q    <= '0;
      stage_sample_q <= '0;
    end else begin
      stage_word_q   <= status_word[stage_take[1]];
      stage_bit_q    <= status_bit[stage_take[1]];
      stage_sample_q <= status_sample[stage_take[1]];
    end
  end

  // ------------------------------------------------------------
  // Read mux
  // ------------------------------------------------------------

  logic       read_track;
  logic [4:0] read_offset;

  assign read_track  = addr_q[5];
  assign read_offset = addr_q[4:0];

  always_comb begin
    read_value = 8'h00;
    if (addr_q[7:6] == 2'b00) begin
      if (read_offset < 5'h0A) begin
        read_value = coef_track[read_track][read_offset[3:0]];
      end else begin
        case (read_offset)
          5'h0A:   read_value = {4'h0, kp_track[read_track]};
          5'h0B:   read_value = {4'h0, ki_track[read_track]};
          5'h0C:   read_value = {4'h0, gain_step_track[read_track]};
          5'h0D:   read_value = ta_thresh_track[read_track];
          5'h10:   read_value = load_word_track[read_track][7:0];
          5'h11:   read_value = load_word_track[read_track][15:8];
          5'h12:   read_value = {4'h0, load_bit_track[read_track]};
          5'h13:   read_value = load_sample_track[read_track][7:0];
          5'h14:   read_value = load_sample_track[read_track][15:8];
          5'h15:   read_value = {5'b00000, busy_sync[read_track], frozen_q[read_track], configured_sync[read_track]};
          default: read_value = 8'h00;
        endcase
      end
    end
  end

endmodule
