// ------------------------------------------------------------
// rdc_ring_ctrl.sv   ring controller and chip registers
// ------------------------------------------------------------

module rdc_ring_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [8:0]      ring_in,
  output logic [8:0]      ring_out,

  output logic [3:0]      stop_req,
  input  logic [3:0]      parked,
  input  logic [3:0]      pair_reset,
  input  logic [7:0]      ovf_toggle,
  input  logic [3:0]      discard_toggle,
  input  logic [3:0][8:0] discard_count
);

  localparam logic [7:0] CHIP_ID = 8'h4B;

  // ------------------------------------------------------------
  // Status crossings
  // ------------------------------------------------------------

  logic [3:0] parked_sync;
  logic [3:0] pair_reset_sync;
  logic [7:0] ovf_sync;
  logic [7:0] ovf_late_q;
  logic [7:0] ovf_seen_q;
  logic [7:0] ovf_mask;
  logic [7:0] ovf_event;
  logic [3:0] discard_sync;

  rdc_sync #(.WIDTH(4)) u_parked_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (parked),
    .q     (parked_sync)
  );

  rdc_sync #(.WIDTH(4)) u_pair_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pair_reset),
    .q     (pair_reset_sync)
  );

  rdc_sync #(.WIDTH(8)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ovf_toggle),
    .q     (ovf_sync)
  );

  rdc_sync #(.WIDTH(4)) u_discard_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (discard_toggle),
    .q     (discard_sync)
  );

  // A pair reset clears the toggles of its write sides. The toggles are
  // compared one cycle late, so that the synchronized pair reset always
  // masks that change.
  for (genvar t = 0; t < 8; t++) begin : gen_overflow_mask
    assign ovf_mask[t] = pair_reset_sync[t/2];
  end

  assign ovf_event = (ovf_late_q ^ ovf_seen_q) & ~ovf_mask;

  // ------------------------------------------------------------
  // Symbol decode
  // ------------------------------------------------------------

  logic       is_head;
  logic [1:0] head_cmd;
  logic       head_ack;
  logic       head_err;
  logic [3:0] head_hop;
  logic       take;

  logic [1:0] slot_q;
  logic       own_read_q;
  logic       own_write_q;
  logic [7:0] addr_q;
  logic [7:0] read_value;
  logic       write_now;
  logic [7:0] write_data;

  assign is_head    = ring_in[8];
  assign head_cmd   = ring_in[7:6];
  assign head_ack   = ring_in[5];
  assign head_err   = ring_in[4];
  assign head_hop   = ring_in[3:0];
  assign take       = is_head & ~head_ack & (head_hop == 4'd0) & (head_cmd == 2'b01 | head_cmd == 2'b10);
  assign write_now  = (slot_q == 2'd2) & ~is_head & own_write_q;
  assign write_data = ring_in[7:0];

  // ------------------------------------------------------------
  // Frame tracking and forwarding
  // ------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out    <= '0;
      slot_q      <= 2'd0;
      own_read_q  <= 1'b0;
      own_write_q <= 1'b0;
      addr_q      <= '0;
    end else begin
      if (is_head) begin
        slot_q      <= 2'd1;
        own_read_q  <= take & (head_cmd == 2'b01);
        own_write_q <= take & (head_cmd == 2'b10);
        if (take) begin
          ring_out <= {1'b1, head_cmd, 1'b1, 1'b0, head_hop};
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
  // Registers
  // ------------------------------------------------------------

  logic [3:0] stop_q;
  logic [7:0] overflow_q;
  logic [7:0] discard_value [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_q     <= '0;
      overflow_q <= '0;
      ovf_late_q <= '0;
      ovf_seen_q <= '0;
    end else begin
      ovf_late_q <= ovf_sync;
      ovf_seen_q <= ovf_late_q;
      if (write_now & (addr_q == 8'h00)) begin
        stop_q <= write_data[3:0];
      end
      // A new overflow wins over a clear in the same cycle
      if (write_now & (addr_q == 8'h02)) begin
        overflow_q <= (overflow_q & ~write_data) | ovf_event;
      end else begin
        overflow_q <= overflow_q | ovf_event;
      end
    end
  end

  // The count is held by the stop controller for far longer than the
  // toggle takes to cross, so it is read here without a synchronizer.
  for (genvar k = 0; k < 4; k++) begin : gen_discard
    logic       clear;
    logic [8:0] base;
    logic [9:0] sum;
    logic [7:0] value_q;
    logic       seen_q;

    assign clear = write_now & (addr_q == 8'(4 + k));
    assign base  = clear ? 9'd0 : {1'b0, value_q};
    assign sum   = {1'b0, base} + {1'b0, discard_count[k]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
        seen_q  <= 1'b0;
      end else begin
        seen_q <= discard_sync[k];
        if (discard_sync[k] ^ seen_q) begin
          value_q <= (sum > 10'd255) ? 8'hFF : sum[7:0];
        end else if (clear) begin
          value_q <= 8'h00;
        end
      end
    end

    assign discard_value[k] = value_q;
  end

  assign stop_req = stop_q;

  always_comb begin
    case (addr_q)
      8'h00:   read_value = {4'h0, stop_q};
      8'h01:   read_value = {4'h0, parked_sync};
      8'h02:   read_value = overflow_q;
      8'h04:   read_value = discard_value[0];
      8'h05:   read_value = discard_value[1];
      8'h06:   read_value = discard_value[2];
      8'h07:   read_value = discard_value[3];
      8'h08:   read_value = CHIP_ID;
      default: read_value = 8'h00;
    endcase
  end

endmodule
