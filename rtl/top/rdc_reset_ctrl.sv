// ------------------------------------------------------------
// rdc_reset_ctrl.sv   reset synchronizers of every clock
// ------------------------------------------------------------

module rdc_reset_ctrl (
  input  logic [3:0] clk_smp,
  input  logic       clk_fmt,
  input  logic       clk_ring,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [3:0] pair_reset,
  output logic [3:0] rst_smp_n,
  output logic       rst_fmt_n,
  output logic       rst_ring_n
);

  // ------------------------------------------------------------
  // Sample clocks, also reset while the pair is parked
  // ------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : gen_smp
    logic raw_n;

    assign raw_n = rst_n & ~pair_reset[k];

    rdc_reset_sync #(.STAGES(16)) u_sync (
      .clk       (clk_smp[k]),
      .rst_in_n  (raw_n),
      .test_mode (test_mode),
      .rst_out_n (rst_smp_n[k])
    );
  end

  // ------------------------------------------------------------
  // Formatter and ring clocks
  // ------------------------------------------------------------

  rdc_reset_sync #(.STAGES(2)) u_fmt_sync (
    .clk       (clk_fmt),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fmt_n)
  );

  rdc_reset_sync #(.STAGES(2)) u_ring_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n)
  );

endmodule
