`timescale 1ns/1ps

module scan_shift_tb;

  // The chain table is written from the layout: CHAINS, LONGEST, LENGTH and INVERSIONS.
`include "chains.svh"

  localparam integer PATTERN = 128;
  localparam integer CYCLES = LONGEST + PATTERN;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // Shift mode holds every synchronized reset at its port and the TAP in reset; the other inputs
  // are left open, since scan_en selects every flop's scan input. All three clocks shift together,
  // because the test controller's tck flops are on a chain although the TAP's own are not.
`ifdef SCAN_TOP
  l1d_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .hclk      (clk),
    .hresetn   (1'b1),
    .tck       (clk),
    .trst_n    (1'b0),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  l1d_part dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // PATTERN
  // A hash of chain and position, so that every chain shifts its own sequence and any other delay
  // or polarity than the expected one mismatches about half of the bits.
  function automatic bit pattern_bit(input integer chain, input integer index);
    logic [31:0] x;
    x = (32'h9E37_79B9 * (chain + 1)) ^ (32'h85EB_CA6B * (index + 1));
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[0];
  endfunction

  // SHIFT AND COMPARE
  // Bit k enters while the clock is low before rising edge k, and a chain of L flops shows it at
  // scan_out after edge k + L - 1. Each compare is made early in the low phase, when a lockup
  // latch at the chain's end is open.
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer failures;
  integer cycle;
  integer chain;
  integer index;
  logic   expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
      clk = 1'b0;
      #(PERIOD * 0.25);
      if (cycle > 0) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          index = cycle - LENGTH[chain];
          if (index >= 0 && index < CYCLES) begin
            expected = pattern_bit(chain, index) ^ INVERSIONS[chain][0];
            checked[chain] = checked[chain] + 1;
            if (scan_out[chain] !== expected) begin
              mismatches[chain] = mismatches[chain] + 1;
              if (mismatches[chain] <= 3) begin
                $display("scan_shift: chain %0d after edge %0d: scan_out %b, expected %b (bit %0d)",
                         chain, cycle - 1, scan_out[chain], expected, index);
              end
            end
          end
        end
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD * 0.25);
      clk = 1'b1;
      #(PERIOD * 0.5);
    end

    // RESULTS
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan_shift: chain %0d, %0d flops, %0d inversions: %0d of %0d bits wrong", chain, LENGTH[chain],
               INVERSIONS[chain], mismatches[chain], checked[chain]);
      if (mismatches[chain] != 0 || checked[chain] < PATTERN) begin
        failures = failures + 1;
      end
    end
    if (failures != 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
