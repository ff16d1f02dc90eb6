// ------------------------------------------------------------
// scan_shift_tb.sv   flush of every scan chain of a netlist
// ------------------------------------------------------------

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  ERROR_LIMIT  = 10;

  `include "scan_params.svh"

  logic                test_clock;
  logic                clock_run;
  logic                reset_n;
  logic                scan_en;
  logic                test_mode;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  `include "scan_instance.svh"

  // ------------------------------------------------------------
  // Pattern
  // ------------------------------------------------------------
  // A lone 1 in zeros and a lone 0 in ones, then 0011 for as long as the
  // shift lasts. Every flop keeps toggling, so a reset source that is
  // not held off in shift mode clears ones in its victims, and a slip of
  // one place shows.
  localparam int WALK_BITS    = 16;
  localparam int PATTERN_BITS = 112;

  function automatic logic pattern_bit(int index);
    if (index < WALK_BITS) begin
      return logic'(index == WALK_BITS / 2);
    end
    if (index < 2 * WALK_BITS) begin
      return logic'(index != WALK_BITS + WALK_BITS / 2);
    end
    return logic'((index % 4) >= 2);
  endfunction

  function automatic int longest_chain();
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // ------------------------------------------------------------
  // Test clock
  // ------------------------------------------------------------
  initial begin
    test_clock = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2.0);
      if (clock_run) begin
        test_clock = ~test_clock;
      end else begin
        test_clock = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------
  // Reset sources
  // ------------------------------------------------------------
  // Flops that drive an asynchronous reset must carry both values while
  // the chains shift, and no chain may lose a bit to them.
  logic [RESET_SOURCES > 0 ? RESET_SOURCES - 1 : 0 : 0] source_seen_one;
  logic [RESET_SOURCES > 0 ? RESET_SOURCES - 1 : 0 : 0] source_seen_zero;
  logic                                                 shifting;

  always @(negedge test_clock) begin
    if (shifting) begin
      for (int index = 0; index < RESET_SOURCES; index++) begin
        if (reset_source[index] === 1'b1) begin
          source_seen_one[index] = 1'b1;
        end
        if (reset_source[index] === 1'b0) begin
          source_seen_zero[index] = 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  int chain_errors [CHAINS];
  int reset_errors [CHAINS];
  int unknown_bits [CHAINS];
  int total_errors;
  int flops;
  int cycles;

  initial begin
    clock_run        = 1'b0;
    reset_n          = 1'b0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    shifting         = 1'b0;
    source_seen_one  = '0;
    source_seen_zero = '0;
    total_errors     = 0;

    // functional reset with every clock running
    #(SHIFT_PERIOD);
    clock_run = 1'b1;
    repeat (RESET_CYCLES) @(posedge test_clock);
    @(negedge test_clock);
    clock_run = 1'b0;
    #(SHIFT_PERIOD);

    // shift mode, entered with the clocks stopped
    scan_en   = 1'b1;
    test_mode = 1'b1;
    #(SHIFT_PERIOD / 4.0);
    reset_n   = 1'b1;
    #(SHIFT_PERIOD);
    clock_run = 1'b1;
    shifting  = 1'b1;

    // Sample n is taken before the nth rising edge: the reset state for
    // the first CHAIN_LENGTH samples, then the pattern. The shift lasts
    // two lengths of the longest chain, so that what every flop held
    // while all chains were full and toggling comes out as well.
    cycles = 2 * longest_chain() + PATTERN_BITS;
    for (int sample = 0; sample < cycles; sample++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic observed;
        int   position;

        position = sample - CHAIN_LENGTH[chain];
        observed = scan_out[chain];
        expected = (position < 0 ? 1'b0 : pattern_bit(position)) ^ CHAIN_INVERTED[chain];
        if ($isunknown(observed)) begin
          unknown_bits[chain]++;
        end
        if (observed !== expected) begin
          if (position < 0) begin
            reset_errors[chain]++;
          end else begin
            chain_errors[chain]++;
          end
          if (total_errors < ERROR_LIMIT) begin
            $display("chain %0d: sample %0d (pattern bit %0d) is %b, expected %b",
                     chain, sample, position, observed, expected);
          end
          total_errors++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(sample);
      end
    end
    shifting  = 1'b0;
    clock_run = 1'b0;

    // results
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += CHAIN_LENGTH[chain];
      $display("chain %0d  %5d flops  %5d bits out  pattern errors %0d  reset state errors %0d  unknown %0d",
               chain, CHAIN_LENGTH[chain], cycles - CHAIN_LENGTH[chain], chain_errors[chain],
               reset_errors[chain], unknown_bits[chain]);
    end
    for (int index = 0; index < RESET_SOURCES; index++) begin
      $display("reset source %s  held 1: %s  held 0: %s", reset_source_name[index],
               source_seen_one[index] ? "yes" : "no", source_seen_zero[index] ? "yes" : "no");
      if (!(source_seen_one[index] && source_seen_zero[index])) begin
        total_errors++;
      end
    end

    if (total_errors == 0) begin
      $display("scan shift %s: PASS  %0d chains  %0d flops  %0d shift cycles  %0d reset sources toggled",
               DESIGN, CHAINS, flops, cycles, RESET_SOURCES);
      $finish;
    end else begin
      $display("scan shift %s: FAIL  %0d chains  %0d flops  %0d errors", DESIGN, CHAINS, flops, total_errors);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
