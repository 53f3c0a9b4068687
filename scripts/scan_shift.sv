// Shift harness that sends a pattern through every scan chain of a netlist and compares what leaves each one.
`timescale 1ns/1ps

module scan_shift;

  `include "chains.vh"

  localparam int CHECKED_BITS = 64;
  localparam int WARM_UP = 2;

  // CLOCK
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // DUT
  // Functional inputs are left open: with scan_en high every scan flop takes SI, and every clock gate is open.
  logic                  scan_en = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // PATTERN
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = (cycle + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B;
    return ^mixed[31:13];
  endfunction

  // SHIFT AND COMPARE
  // After edge number cycle, the last flop of a chain of length L holds the bit sent before edge cycle - L + 1.
  int errors [CHAINS];
  int checked [CHAINS];
  int failed_chains = 0;
  logic expected;
  logic seen;

  initial begin
    repeat (WARM_UP) @(negedge clk);

    for (int cycle = 0; cycle < LONGEST - 1 + CHECKED_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[CHAIN_IN[chain]] = pattern(chain, cycle);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] - 1 && cycle < CHAIN_LENGTH[chain] - 1 + CHECKED_BITS) begin
          expected = pattern(chain, cycle - CHAIN_LENGTH[chain] + 1) ^ CHAIN_PARITY[chain];
          seen = scan_out[CHAIN_OUT[chain]];
          checked[chain]++;
          if (seen !== expected) begin
            if (errors[chain] == 0)
              $display("scan_shift: scan_out[%0d] is %b in cycle %0d, expected %b", CHAIN_OUT[chain], seen, cycle, expected);
            errors[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0 || checked[chain] != CHECKED_BITS)
        failed_chains++;
      $display("scan_shift: chain scan_in[%0d] to scan_out[%0d], %0d flops, %0d of %0d bits wrong",
               CHAIN_IN[chain], CHAIN_OUT[chain], CHAIN_LENGTH[chain], errors[chain], checked[chain]);
    end
    if (failed_chains == 0)
      $display("scan_shift: PASS %0d chains of up to %0d flops shifted %0d bits each intact", CHAINS, LONGEST, CHECKED_BITS);
    else
      $display("scan_shift: FAIL %0d of %0d chains corrupted the pattern", failed_chains, CHAINS);
    $finish;
  end

endmodule
