// ------------------------------------------------------------
// rdc_reset_sync.sv   reset synchronizer, asynchronous assert
// ------------------------------------------------------------

module rdc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic              clear_n;
  logic [STAGES-1:0] chain_q;

  // Test mode holds the raw input inactive so that a shifting pair-reset
  // flop cannot clear this chain.
  assign clear_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      chain_q <= '0;
    end else begin
      chain_q <= {chain_q[STAGES-2:0], 1'b1};
    end
  end

  assign rst_out_n = chain_q[STAGES-1] | test_mode;

endmodule
