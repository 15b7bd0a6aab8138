// March C- memory BIST engine for a group of macros tested in parallel.
module l1d_march #(
  parameter MACROS = 20,
  parameter LATENCY = 0     // register stages between these pins and the wrappers
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              start,
  output reg               bist_sel,
  output reg               bist_ce,
  output reg               bist_we,
  output reg  [7:0]        bist_addr,
  output reg               bist_wvalue,
  output reg               bist_check,
  output reg               bist_expect,
  input  wire [MACROS-1:0] mismatch,
  output reg               done,
  output reg  [MACROS-1:0] fail
);

  // Elements of March C- as in Design for Testability and ATPG, section MBIST test algorithms:
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam DRAIN = 2 + LATENCY;
  localparam DRAIN_BITS = $clog2(DRAIN + 1);

  reg  [2:0] element;
  reg        second;                // write step of a two-step element
  reg  [DRAIN_BITS-1:0] drain;      // cycles left for the last compare

  wire       element_down;
  wire       element_single;
  wire       step_last;
  wire       address_last;
  wire       run_last;
  wire [2:0] element_next;
  wire       second_next;
  wire [7:0] address_next;

  // SEQUENCE
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_single = (element == 3'd0) | (element == 3'd5);
  assign step_last = element_single | second;
  assign address_last = element_down ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign run_last = step_last & address_last & (element == 3'd5);

  assign element_next = (step_last & address_last) ? element + 3'd1 : element;
  assign second_next = ~step_last;

  assign address_next = !step_last ? bist_addr :
                        !address_last ? (element_down ? bist_addr - 8'd1 : bist_addr + 8'd1) :
                        ((element_next == 3'd3) | (element_next == 3'd4)) ? 8'd255 :
                        8'd0;

  // PINS
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_wvalue <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
    end else if (start) begin
      bist_sel <= 1'b1;
      bist_ce <= 1'b1;
      bist_we <= 1'b1;
      bist_addr <= 8'd0;
      bist_wvalue <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
    end else if (bist_ce) begin
      bist_ce <= ~run_last;
      bist_we <= (element_next == 3'd0) | second_next;
      bist_addr <= address_next;
      bist_wvalue <= element_next[0];
      element <= element_next;
      second <= second_next;
    end else if (drain == 1) begin
      bist_sel <= 1'b0;
    end
  end

  // COMPARE
  // The wrapper registers its compare, so a read in cycle t is judged in t+2.
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_check <= bist_ce & ~bist_we & ~start;
      bist_expect <= ~element[0];
    end
  end

  // RESULT
  always @(posedge clk) begin
    if (!rst_n) begin
      drain <= {DRAIN_BITS{1'b0}};
      done <= 1'b0;
      fail <= {MACROS{1'b0}};
    end else if (start) begin
      drain <= {DRAIN_BITS{1'b0}};
      done <= 1'b0;
      fail <= {MACROS{1'b0}};
    end else begin
      if (bist_ce & run_last) begin
        drain <= DRAIN;
      end else if (drain != 0) begin
        drain <= drain - 1'b1;
      end
      if (drain == 1) begin
        done <= 1'b1;
      end
      if (bist_sel) begin
        fail <= fail | mismatch;
      end
    end
  end

endmodule
