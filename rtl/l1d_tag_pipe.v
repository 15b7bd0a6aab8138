// One load pipe's tag copy with parity check, compare and the hit register.
module l1d_tag_pipe #(
  parameter WAYS = 8
) (
  input  wire            clk,
  input  wire            rst_n,

  // REQUEST IN THE SLOT CYCLE
  input  wire            request_valid,
  input  wire            request_load,
  input  wire [39:0]     request_line,

  // TAG WRITE
  input  wire            write_valid,
  input  wire [7:0]      write_set,
  input  wire [WAYS-1:0] write_way,
  input  wire [33:0]     write_word,

  // FLOP VALID READ
  output wire [7:0]      valid_set,
  input  wire [WAYS-1:0] valid_row,

  // FILL MATCH OF AN INVALIDATE
  input  wire            fill_active,
  input  wire [39:0]     fill_line,
  output wire            fill_match,

  // CLEAR AND KILL
  output wire            clear_valid,
  output wire [7:0]      clear_set,
  output wire [WAYS-1:0] clear_ways,

  // HIT REGISTER
  output reg  [WAYS-1:0] hit_ways,
  output reg  [WAYS-1:0] result_ways,
  output reg             result_load,
  output reg  [2:0]      result_way,
  output reg  [7:0]      result_set,

  // TAG ERROR EVENT
  output reg             error_valid,
  output reg             error_inval,
  output reg  [7:0]      error_set,
  output reg  [WAYS-1:0] error_ways,

  // MEMORY BIST
  input  wire            bist_sel,
  input  wire            bist_ce,
  input  wire            bist_we,
  input  wire [7:0]      bist_addr,
  input  wire            bist_wvalue,
  input  wire            bist_check,
  input  wire            bist_expect,
  output wire [WAYS-1:0] bist_mismatch
);

  reg         stage1_valid;
  reg         stage1_load;
  reg  [39:0] stage1_line;
  reg         stage2_valid;
  reg         stage2_load;
  reg  [39:0] stage2_line;

  wire [34*WAYS-1:0] tag_word;
  wire [WAYS-1:0]    parity_good;
  wire [WAYS-1:0]    tag_equal;
  wire [WAYS-1:0]    parity_error;
  wire [WAYS-1:0]    match;
  wire [WAYS-2:0]    seen;
  wire [WAYS-1:0]    again;
  wire               multiple;
  wire [WAYS-1:0]    hit_next;
  wire               tag_error;
  reg  [2:0]         hit_index;

  // REQUEST REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= request_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge clk) begin
    stage1_load <= request_load;
    stage1_line <= request_line;
    stage2_load <= stage1_load;
    stage2_line <= stage1_line;
  end

  // An invalidate in the cycle after its slot checks the line being filled.
  assign fill_match = stage1_valid & ~stage1_load & fill_active & (stage1_line == fill_line);

  // MEMORY BIST PINS
  // A registered copy of the engine's pins per tag copy keeps the broadcast off the wrappers' inputs.
  reg        test_sel;
  reg        test_ce;
  reg        test_we;
  reg  [7:0] test_addr;
  reg        test_wvalue;
  reg        test_check;
  reg        test_expect;

  always @(posedge clk) begin
    if (!rst_n) begin
      test_sel <= 1'b0;
      test_ce <= 1'b0;
      test_check <= 1'b0;
    end else begin
      test_sel <= bist_sel;
      test_ce <= bist_ce;
      test_check <= bist_check;
    end
  end

  always @(posedge clk) begin
    test_we <= bist_we;
    test_addr <= bist_addr;
    test_wvalue <= bist_wvalue;
    test_expect <= bist_expect;
  end

  // TAG MACROS
  genvar w;
  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_way
      l1d_sram_tag u_tag (
        .clk           (clk),
        .ce            (stage1_valid | (write_valid & write_way[w])),
        .we            (write_valid & write_way[w]),
        .addr          (write_valid ? write_set : stage1_line[7:0]),
        .wdata         (write_word),
        .rdata         (tag_word[34*w +: 34]),
        .bist_sel      (test_sel),
        .bist_ce       (test_ce),
        .bist_we       (test_we),
        .bist_addr     (test_addr),
        .bist_wvalue   (test_wvalue),
        .bist_check    (test_check),
        .bist_expect   (test_expect),
        .bist_mismatch (bist_mismatch[w])
      );

      // COMPARE
      assign parity_good[w] = ~^tag_word[34*w +: 34];
      assign tag_equal[w] = tag_word[34*w +: 32] == stage2_line[39:8];
      assign parity_error[w] = valid_row[w] & ~parity_good[w];
      assign match[w] = valid_row[w] & tag_word[34*w+32] & tag_equal[w] & parity_good[w];
      if (w == 0) begin : g_first
        assign seen[w] = match[w];
        assign again[w] = 1'b0;
      end else if (w < WAYS - 1) begin : g_middle
        assign seen[w] = seen[w-1] | match[w];
        assign again[w] = seen[w-1] & match[w];
      end else begin : g_last
        assign again[w] = seen[w-1] & match[w];
      end
    end
  endgenerate

  // LOOKUP RESULT
  assign valid_set = stage2_line[7:0];
  assign multiple = |again;
  assign hit_next = (stage2_valid & stage2_load & ~multiple) ? match : {WAYS{1'b0}};
  assign tag_error = stage2_valid & (multiple | (|parity_error));

  // An invalidate clears every matching way, a lookup only the ways in error.
  assign clear_ways = stage2_valid ? (parity_error | ((multiple | ~stage2_load) ? match : {WAYS{1'b0}}))
                                   : {WAYS{1'b0}};
  assign clear_valid = stage2_valid;
  assign clear_set = stage2_line[7:0];

  integer i;
  always @(*) begin
    hit_index = 3'd0;
    for (i = 0; i < WAYS; i = i + 1) begin
      if (match[i]) begin
        hit_index = i[2:0];
      end
    end
  end

  // HIT REGISTER
  // The copy in hit_ways drives only the long wires to the four partitions, result_ways the top's own use.
  always @(posedge clk) begin
    if (!rst_n) begin
      hit_ways <= {WAYS{1'b0}};
      result_ways <= {WAYS{1'b0}};
      result_load <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      hit_ways <= hit_next;
      result_ways <= hit_next;
      result_load <= stage2_valid & stage2_load;
      error_valid <= tag_error;
    end
  end

  always @(posedge clk) begin
    result_way <= hit_index;
    result_set <= stage2_line[7:0];
    error_inval <= ~stage2_load;
    error_set <= stage2_line[7:0];
    error_ways <= parity_error | (multiple ? match : {WAYS{1'b0}});
  end

endmodule
