// Simulation model of the check-bit macro in which a write replaces the stored word.
// To stick one cell of one instance, give +stuck_macro=PATH_END +stuck_word=N +stuck_bit=N +stuck_value=V, where
// PATH_END is the end of its instance path, such as u_part2.g_bank[1].u_subbank.g_data_macro[3].u_sram.u_macro,
// or set its parameters STUCK_WORD, STUCK_BIT and STUCK_VALUE. The plusarg +fakeram_list prints every path.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 32;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;
  parameter STUCK_WORD = -1;
  parameter STUCK_BIT = 0;
  parameter STUCK_VALUE = 0;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0]  mem [0:WORD_DEPTH-1];
  reg [8*200-1:0] path;
  reg [8*200-1:0] pattern;
  reg             matched;
  reg             warned;
  wire            write_maybe;
  wire            write_sure;
  wire            stuck_here;
  wire [BITS-1:0] stuck_mask;
  integer         stuck_word;
  integer         stuck_bit;
  integer         stuck_value;
  integer         length;
  integer         i;

  // STUCK CELL SELECTION
  initial begin
    warned = 1'b0;
    stuck_word = STUCK_WORD;
    stuck_bit = STUCK_BIT;
    stuck_value = STUCK_VALUE;
    $sformat(path, "%m");
    // An escaped name in a netlist ends in a space.
    while (path[7:0] == " ") begin
      path = path >> 8;
    end
    if ($test$plusargs("fakeram_list")) begin
      $display("fakeram: %0s", path);
    end
    pattern = 0;
    if ($value$plusargs("stuck_macro=%s", pattern)) begin
      length = 0;
      for (i = 0; i < 200; i = i + 1) begin
        if (pattern[8*i +: 8] != 8'd0) begin
          length = i + 1;
        end
      end
      matched = (length > 0);
      for (i = 0; i < length; i = i + 1) begin
        if (pattern[8*i +: 8] != path[8*i +: 8]) begin
          matched = 1'b0;
        end
      end
      // The match must start at a level of the hierarchy.
      if (length < 200) begin
        if (path[8*length +: 8] != 8'd0 && path[8*length +: 8] != "." && path[8*length +: 8] != "/" && path[8*length +: 8] != "\\") begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        if (!$value$plusargs("stuck_word=%d", stuck_word)) begin
          stuck_word = 0;
        end
        if (!$value$plusargs("stuck_bit=%d", stuck_bit)) begin
          stuck_bit = 0;
        end
        if (!$value$plusargs("stuck_value=%d", stuck_value)) begin
          stuck_value = 0;
        end
      end
    end
    if (stuck_word >= 0) begin
      $display("fakeram: %0s word %0d bit %0d stuck at %0d", path, stuck_word, stuck_bit, stuck_value);
    end
  end

  // ACCESS
  assign write_maybe = (ce_in !== 1'b0) && (we_in !== 1'b0);
  assign write_sure = (ce_in === 1'b1) && (we_in === 1'b1);
  assign stuck_here = ({{(32-ADDR_WIDTH){1'b0}}, addr_in} == stuck_word);
  assign stuck_mask = {{(BITS-1){1'b0}}, 1'b1} << stuck_bit;

  always @(posedge clk) begin
    if (corrupt_mem_on_X_p && write_maybe && (^addr_in === 1'bx)) begin
      for (i = 0; i < WORD_DEPTH; i = i + 1) begin
        mem[i] <= {BITS{1'bx}};
      end
      if (!warned) begin
        $display("fakeram: %0s written with an unknown address at %0t, later ones not shown", path, $time);
      end
      warned <= 1'b1;
    end else if (corrupt_mem_on_X_p && write_maybe && !write_sure) begin
      mem[addr_in] <= {BITS{1'bx}};
    end else if (write_sure) begin
      mem[addr_in] <= wd_in;
    end

    if (ce_in === 1'b1 && !stuck_here) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && stuck_value != 0) begin
      rd_out <= mem[addr_in] | stuck_mask;
    end else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in] & ~stuck_mask;
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
