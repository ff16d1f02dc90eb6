// ------------------------------------------------------------
// rdc_stop_ctrl.sv   pair stop, drain, reset and restart
// ------------------------------------------------------------

module rdc_stop_ctrl #(
  parameter int DRAIN_BOUND = 2048,
  parameter int STOP_HOLD   = 64
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      fmt_stop_req,
  input  logic [3:0]      ring_stop_req,

  input  logic [7:0]      closed_sync,
  input  logic [7:0]      empty,
  input  logic [7:0][8:0] avail,
  input  logic [7:0]      wr_zero,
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

  typedef enum logic [2:0] {
    ST_RUN     = 3'd0,
    ST_QUIESCE = 3'd1,
    ST_DRAIN   = 3'd2,
    ST_RESET   = 3'd3,
    ST_PARKED  = 3'd4
  } stop_state_e;

  localparam logic [11:0] HALT_AT    = 12'(DRAIN_BOUND);
  localparam logic [11:0] DISCARD_AT = 12'(DRAIN_BOUND + 2);
  localparam logic [11:0] HOLD_AT    = 12'(STOP_HOLD);

  // ------------------------------------------------------------
  // Ring request crossing
  // ------------------------------------------------------------

  logic [3:0] ring_sync;

  rdc_sync #(.WIDTH(4)) u_ring_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_stop_req),
    .q     (ring_sync)
  );

  // ------------------------------------------------------------
  // One sequencer per pair
  // ------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : gen_pair
    stop_state_e state_q;
    stop_state_e state_next;
    logic [11:0] timer_q;
    logic        halt_q;
    logic        halt_next;
    logic        request;
    logic        drained;
    logic        restart_ok;
    logic        bound_exit;
    logic [9:0]  words_left;
    logic        quiesce_q;
    logic        reset_q;
    logic        block_q;
    logic        parked_q;
    logic [8:0]  discard_q;
    logic        toggle_q;

    assign request    = fmt_stop_req[k] | ring_sync[k];
    assign drained    = empty[2*k] & empty[2*k+1] & ~pair_inflight[k];
    assign restart_ok = ~request & (timer_q >= HOLD_AT) & wr_zero[2*k] & wr_zero[2*k+1];
    assign bound_exit = halt_q & (timer_q == DISCARD_AT);
    assign words_left = {1'b0, avail[2*k]} + {1'b0, avail[2*k+1]};

    always_comb begin
      state_next = state_q;
      halt_next  = halt_q;
      case (state_q)
        ST_RUN: begin
          if (request) begin
            state_next = ST_QUIESCE;
          end
        end
        ST_QUIESCE: begin
          if (closed_sync[2*k] & closed_sync[2*k+1]) begin
            state_next = ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          // At the bound, issue stops first, and the words left are counted
          // two cycles later once the read pointers and levels have settled.
          if (bound_exit) begin
            state_next = ST_RESET;
            halt_next  = 1'b0;
          end else if (~halt_q & drained) begin
            state_next = ST_RESET;
          end else if (timer_q == HALT_AT) begin
            halt_next = 1'b1;
          end
        end
        ST_RESET: begin
          if (pair_idle[k]) begin
            state_next = ST_PARKED;
          end
        end
        ST_PARKED: begin
          if (restart_ok) begin
            state_next = ST_RUN;
          end
        end
        default: begin
          state_next = ST_RUN;
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q   <= ST_RUN;
        timer_q   <= '0;
        halt_q    <= 1'b0;
        quiesce_q <= 1'b0;
        reset_q   <= 1'b0;
        block_q   <= 1'b0;
        parked_q  <= 1'b0;
        discard_q <= '0;
        toggle_q  <= 1'b0;
      end else begin
        state_q   <= state_next;
        halt_q    <= halt_next;
        quiesce_q <= (state_next != ST_RUN);
        reset_q   <= (state_next == ST_RESET) | (state_next == ST_PARKED);
        block_q   <= (state_next == ST_RESET) | (state_next == ST_PARKED) | halt_next;
        parked_q  <= (state_next == ST_PARKED);
        if ((state_next == ST_DRAIN) & (state_q != ST_DRAIN)) begin
          timer_q <= '0;
        end else if ((state_next == ST_RESET) & (state_q != ST_RESET)) begin
          timer_q <= '0;
        end else if (timer_q != 12'hFFF) begin
          timer_q <= timer_q + 12'd1;
        end
        if (bound_exit) begin
          discard_q <= words_left[9] ? 9'h1FF : words_left[8:0];
          toggle_q  <= ~toggle_q;
        end
      end
    end

    assign quiesce[k]        = quiesce_q;
    assign pair_reset[k]     = reset_q;
    assign read_clear[k]     = reset_q;
    assign pair_block[k]     = block_q;
    assign afe_clk_stop[k]   = reset_q;
    assign parked[k]         = parked_q;
    assign discard_count[k]  = discard_q;
    assign discard_toggle[k] = toggle_q;
  end

endmodule
