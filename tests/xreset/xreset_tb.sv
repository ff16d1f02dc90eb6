// ------------------------------------------------------------
// xreset_tb.sv   no unknown control output after reset
// ------------------------------------------------------------

`timescale 1ns / 10ps

module xreset_tb;

  localparam real SMP_PERIOD   = 7.35;
  localparam real FMT_PERIOD   = 7.518;
  localparam real RING_PERIOD  = 40.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  RUN_CYCLES   = 200;
  localparam int  ERROR_LIMIT  = 10;

  logic [3:0]   clk_smp;
  logic         clk_fmt;
  logic         clk_ring;
  logic         rst_n;

  logic [3:0]   afe_clk_stop;
  logic         fmt_valid;
  logic [31:0]  fmt_data;
  logic [2:0]   fmt_track;
  logic [3:0]   fmt_pair_parked;
  logic [8:0]   ring_out;
  logic [143:0] wbus_out;
  logic [5:0]   scan_out;

  holbeach_rdc dut (
    .clk_smp0        (clk_smp[0]),
    .clk_smp1        (clk_smp[1]),
    .clk_smp2        (clk_smp[2]),
    .clk_smp3        (clk_smp[3]),
    .afe_sample0     (12'd0),
    .afe_sample1     (12'd0),
    .afe_sample2     (12'd0),
    .afe_sample3     (12'd0),
    .afe_clk_stop    (afe_clk_stop),
    .clk_fmt         (clk_fmt),
    .fmt_ready       (1'b1),
    .fmt_stop_req    (4'd0),
    .fmt_valid       (fmt_valid),
    .fmt_data        (fmt_data),
    .fmt_track       (fmt_track),
    .fmt_pair_parked (fmt_pair_parked),
    .clk_ring        (clk_ring),
    .ring_in         (9'd0),
    .ring_out        (ring_out),
    .wbus_in         (144'd0),
    .wbus_out        (wbus_out),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------
  // The sample clocks start a quarter period apart so that no two
  // clocks share an edge.
  for (genvar k = 0; k < 4; k++) begin : gen_smp_clock
    initial begin
      clk_smp[k] = 1'b0;
      #(SMP_PERIOD * k / 4.0 + 0.3);
      forever begin
        #(SMP_PERIOD / 2.0);
        clk_smp[k] = ~clk_smp[k];
      end
    end
  end

  initial begin
    clk_fmt = 1'b0;
    #1.1;
    forever begin
      #(FMT_PERIOD / 2.0);
      clk_fmt = ~clk_fmt;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #2.7;
    forever begin
      #(RING_PERIOD / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------
  logic checking;
  int   control_errors;
  int   data_errors;
  int   valid_cycles;

  task automatic check_controls(string clock_name);
    logic [14:0] controls;
    controls = {fmt_valid, fmt_pair_parked, afe_clk_stop, ring_out[8], scan_out};
    if (checking && $isunknown(controls)) begin
      if (control_errors < ERROR_LIMIT) begin
        $display("%t %s: fmt_valid %b fmt_pair_parked %b afe_clk_stop %b ring_out[8] %b scan_out %b",
                 $realtime, clock_name, fmt_valid, fmt_pair_parked, afe_clk_stop, ring_out[8], scan_out);
      end
      control_errors++;
    end
  endtask

  always @(negedge clk_fmt) begin
    check_controls("clk_fmt");
    if (checking && fmt_valid === 1'b1) begin
      valid_cycles++;
      if ($isunknown({fmt_data, fmt_track})) begin
        if (data_errors < ERROR_LIMIT) begin
          $display("%t fmt_valid with fmt_data %h fmt_track %b", $realtime, fmt_data, fmt_track);
        end
        data_errors++;
      end
    end
  end

  always @(negedge clk_ring) begin
    check_controls("clk_ring");
  end

  for (genvar k = 0; k < 4; k++) begin : gen_smp_check
    always @(negedge clk_smp[k]) begin
      check_controls($sformatf("clk_smp%0d", k));
    end
  end

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  // Outputs are checked from the end of the reset, before its release,
  // so an output that the reset leaves unknown is caught as well.
  initial begin
    $timeformat(-9, 2, " ns", 12);
    checking       = 1'b0;
    control_errors = 0;
    data_errors    = 0;
    valid_cycles   = 0;
    rst_n          = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring);
    checking = 1'b1;
    check_controls("reset");
    #(RING_PERIOD / 4.0);
    rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring);
    check_controls("end");

    if (control_errors == 0 && data_errors == 0) begin
      $display("xreset: PASS  control outputs known for %0d clk_ring cycles after reset, fmt_valid in %0d clk_fmt cycles with known data",
               RUN_CYCLES, valid_cycles);
      $finish;
    end else begin
      $display("xreset: FAIL  %0d unknown control samples, %0d unknown data words", control_errors, data_errors);
      $fatal(1, "xreset failed");
    end
  end

endmodule
