`timescale 1ns/1ps

module mbist_cycles;

  localparam integer MARCH_CYCLES = 10 * 256;

  // READY OUTPUTS
  // Every ready output is low from the MBIST start until the last engine is done, so the run time
  // is the number of clk edges at which all five are low after they were first seen high.
  wire [4:0] ready = {mbist_tap_tb.ld0_req_ready, mbist_tap_tb.ld1_req_ready, mbist_tap_tb.st_req_ready,
                      mbist_tap_tb.fill_ready, mbist_tap_tb.inv_ready};

  integer max_cycles = 0;
  integer runs = 0;
  integer cycles = 0;
  integer edges = 0;
  integer start_edge = 0;
  bit     seen_ready = 1'b0;
  bit     running = 1'b0;
  bit     failed = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $error("mbist_cycles: FAIL, %s", message);
    $fatal(1);
  endtask

  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
  end

  always @(posedge mbist_tap_tb.clk) begin
    edges = edges + 1;
    if (ready === 5'b11111) begin
      if (running) begin
        running = 1'b0;
        $display("mbist_cycles: ready outputs low from clk edge %0d to %0d, %0d cycles", start_edge,
                 edges - 1, cycles);
        if (cycles < MARCH_CYCLES) begin
          fail($sformatf("%0d cycles, fewer than the %0d of March C-", cycles, MARCH_CYCLES));
        end
        if (max_cycles > 0 && cycles > max_cycles) begin
          fail($sformatf("%0d cycles, over %0d", cycles, max_cycles));
        end
      end
      seen_ready = 1'b1;
    end else if (seen_ready) begin
      if (ready !== 5'b00000) begin
        fail($sformatf("ready outputs %b at clk edge %0d", ready, edges));
      end
      if (!running) begin
        runs = runs + 1;
        start_edge = edges;
        cycles = 0;
      end
      running = 1'b1;
      cycles = cycles + 1;
    end
  end

  // RESULT
  final begin
    if (!failed && (runs != 1 || running)) begin
      $error("mbist_cycles: FAIL, %0d runs seen, %0s", runs, running ? "the last one unfinished" : "all finished");
    end else if (!failed) begin
      $display("mbist_cycles: PASS, %0d clk cycles from start to done", cycles);
    end
  end

endmodule
