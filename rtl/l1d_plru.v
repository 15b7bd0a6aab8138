// Pseudo-LRU state of every set, one bit per way, held in flops.
module l1d_plru #(
  parameter WAYS = 8
) (
  input  wire            clk,
  input  wire            scan_en,

  // ROW READS IN THE COMPARE CYCLE
  input  wire [7:0]      read0_set,
  input  wire [7:0]      read1_set,

  // LOAD HITS FROM THE HIT REGISTERS
  input  wire            hit0_valid,
  input  wire [7:0]      hit0_set,
  input  wire [WAYS-1:0] hit0_way,
  input  wire            hit1_valid,
  input  wire [7:0]      hit1_set,
  input  wire [WAYS-1:0] hit1_way,

  // VICTIM USE AND INITIALIZATION
  input  wire            use_valid,
  input  wire [7:0]      use_set,
  input  wire            init_active,
  input  wire [7:0]      init_set,
  input  wire [WAYS-1:0] use_way,
  output wire [WAYS-1:0] use_row
);

  wire [256*WAYS-1:0] rows;
  reg  [WAYS-1:0]     read0_row;
  reg  [WAYS-1:0]     read1_row;
  reg                 last0_valid;
  reg  [7:0]          last0_set;
  reg  [WAYS-1:0]     last0_row;
  reg                 last1_valid;
  reg  [7:0]          last1_set;
  reg  [WAYS-1:0]     last1_row;
  reg                 last_use_valid;
  reg  [7:0]          last_use_set;
  reg  [WAYS-1:0]     last_use_row;
  wire [WAYS-1:0]     row0;
  wire [WAYS-1:0]     row1;
  wire [WAYS-1:0]     fresh0;
  wire [WAYS-1:0]     fresh1;
  wire [WAYS-1:0]     row_use;
  wire [WAYS-1:0]     next0;
  wire [WAYS-1:0]     next1;
  wire [WAYS-1:0]     next_use;

  // Set the way's bit, and when every bit is then set keep only that way's.
  function [WAYS-1:0] touch;
    input [WAYS-1:0] state;
    input [WAYS-1:0] way;
    reg   [WAYS-1:0] merged;
    begin
      merged = state | way;
      touch = (&merged) ? way : merged;
    end
  endfunction

  // READ A CYCLE EARLY
  // The hit sets are read in the compare cycle, so the 256 to 1 multiplexer is off the update path.
  always @(posedge clk) begin
    read0_row <= rows[WAYS*read0_set +: WAYS];
    read1_row <= rows[WAYS*read1_set +: WAYS];
  end

  // Rows written at the end of the read cycle are taken from the last update instead.
  assign fresh0 = (last_use_valid & (last_use_set == hit0_set)) ? last_use_row
                : (last1_valid & (last1_set == hit0_set)) ? last1_row
                : (last0_valid & (last0_set == hit0_set)) ? last0_row
                : read0_row;
  assign fresh1 = (last_use_valid & (last_use_set == hit1_set)) ? last_use_row
                : (last1_valid & (last1_set == hit1_set)) ? last1_row
                : (last0_valid & (last0_set == hit1_set)) ? last0_row
                : read1_row;

  // UPDATES IN ORDER: PORT 0, PORT 1, VICTIM
  assign use_row = rows[WAYS*use_set +: WAYS];
  assign row0 = fresh0;
  assign next0 = touch(row0, hit0_way);
  assign row1 = (hit0_valid & (hit0_set == hit1_set)) ? next0 : fresh1;
  assign next1 = touch(row1, hit1_way);
  assign row_use = (hit1_valid & (hit1_set == use_set)) ? next1
                 : (hit0_valid & (hit0_set == use_set)) ? next0
                 : use_row;
  assign next_use = init_active ? {WAYS{1'b0}} : touch(row_use, use_way);

  always @(posedge clk) begin
    last0_valid <= hit0_valid;
    last0_set <= hit0_set;
    last0_row <= next0;
    last1_valid <= hit1_valid;
    last1_set <= hit1_set;
    last1_row <= next1;
    last_use_valid <= use_valid | init_active;
    last_use_set <= init_active ? init_set : use_set;
    last_use_row <= next_use;
  end

  // ROWS
  genvar s;
  generate
    for (s = 0; s < 256; s = s + 1) begin : g_row
      wire            take0;
      wire            take1;
      wire            take_use;
      wire            row_clk;
      reg  [WAYS-1:0] row;

      assign take0 = hit0_valid & (hit0_set == s);
      assign take1 = hit1_valid & (hit1_set == s);
      assign take_use = (use_valid & (use_set == s)) | (init_active & (init_set == s));

      l1d_clock_gate u_gate (
        .clk         (clk),
        .enable      (take0 | take1 | take_use),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        row <= take_use ? next_use : take1 ? next1 : next0;
      end

      assign rows[WAYS*s +: WAYS] = row;
    end
  endgenerate

endmodule
