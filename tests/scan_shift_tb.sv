// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_shift_chains.svh"

  // Ones, then an alternating pattern with one bit flipped, then zeros
  localparam int FILL = 16;
  localparam int PATTERN = 24;
  localparam int MARKER = 9;
  localparam int TAIL = 8;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic              reset_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`include "scan_shift_dut.svh"

  // Run both clocks in phase at the shift rate
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  int errors [CHAINS];
  int first_error [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];

  function automatic logic stimulus(int cycle);
    if (cycle < FILL)
      return 1'b1;
    if (cycle < FILL + PATTERN)
      return logic'((cycle - FILL) % 2) ^ logic'(cycle - FILL == MARKER);
    return 1'b0;
  endfunction

  // Compare one sample of a chain's output with the bit that went in its length earlier
  task automatic check(int chain, int cycle, logic seen);
    logic expected;
    if (cycle < length(chain))
      return;
    expected = stimulus(cycle - length(chain)) ^ inverted(chain);
    if (seen !== expected) begin
      if (errors[chain] == 0) begin
        first_error[chain] = cycle;
        first_expected[chain] = expected;
        first_seen[chain] = seen;
      end
      errors[chain]++;
    end
  endtask

  initial begin
    int longest;
    int cycles;
    int passed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length(chain) > longest) ? length(chain) : longest;
      errors[chain] = 0;
    end
    cycles = longest + FILL + PATTERN + TAIL;
    $display("scan-shift: %s, %0d chains, %0d shift cycles", DESIGN, CHAINS, cycles);

    // Sample every output before each new input bit goes in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        check(chain, cycle, scan_out[chain]);
      scan_in = {CHAINS{stimulus(cycle)}};
      if (cycle > 0 && cycle % 1000 == 0)
        $display("scan-shift: cycle %0d of %0d", cycle, cycles);
    end

    // Report every chain
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        passed++;
        $display("scan-shift: chain %0d: %0d flops, data %0s, PASS", chain, length(chain),
                 inverted(chain) ? "inverted" : "true");
      end else begin
        $display("scan-shift: chain %0d: %0d flops, data %0s, FAIL (%0d wrong bits, first at cycle %0d: %b instead of %b)",
                 chain, length(chain), inverted(chain) ? "inverted" : "true", errors[chain],
                 first_error[chain], first_seen[chain], first_expected[chain]);
      end
    end
    $display("scan-shift: %0d of %0d chains pass", passed, CHAINS);
    $finish;
  end

endmodule
