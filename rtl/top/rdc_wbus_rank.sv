// ------------------------------------------------------------
// rdc_wbus_rank.sv   one register rank of the write-data bus
// ------------------------------------------------------------

module rdc_wbus_rank #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
