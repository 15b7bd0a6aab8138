// Master valid bits of every set and way, held in flops.
module l1d_valid_bits #(
  parameter WAYS = 8
) (
  input  wire            clk,
  input  wire            scan_en,

  // READ PORTS
  input  wire [7:0]      read0_set,
  output wire [WAYS-1:0] read0_row,
  input  wire [7:0]      read1_set,
  output wire [WAYS-1:0] read1_row,
  input  wire [7:0]      read2_set,
  output wire [WAYS-1:0] read2_row,

  // CLEAR PORTS
  input  wire            clear0_valid,
  input  wire [7:0]      clear0_set,
  input  wire [WAYS-1:0] clear0_ways,
  input  wire            clear1_valid,
  input  wire [7:0]      clear1_set,
  input  wire [WAYS-1:0] clear1_ways,
  input  wire            clear2_valid,
  input  wire [7:0]      clear2_set,
  input  wire [WAYS-1:0] clear2_ways,

  // SET PORT
  input  wire            set_valid,
  input  wire [7:0]      set_set,
  input  wire [WAYS-1:0] set_ways
);

  wire [256*WAYS-1:0] rows;

  // READ
  assign read0_row = rows[WAYS*read0_set +: WAYS];
  assign read1_row = rows[WAYS*read1_set +: WAYS];
  assign read2_row = rows[WAYS*read2_set +: WAYS];

  // ROWS
  // Each row has its own clock gate, opened only by a lookup, a fill or initialization of its set.
  genvar s;
  generate
    for (s = 0; s < 256; s = s + 1) begin : g_row
      wire            hit0;
      wire            hit1;
      wire            hit2;
      wire            hit_set;
      wire [WAYS-1:0] clear;
      wire [WAYS-1:0] fresh;
      wire            row_clk;
      reg  [WAYS-1:0] row;

      assign hit0 = clear0_valid & (clear0_set == s);
      assign hit1 = clear1_valid & (clear1_set == s);
      assign hit2 = clear2_valid & (clear2_set == s);
      assign hit_set = set_valid & (set_set == s);
      assign clear = ({WAYS{hit0}} & clear0_ways) | ({WAYS{hit1}} & clear1_ways) | ({WAYS{hit2}} & clear2_ways);
      assign fresh = {WAYS{hit_set}} & set_ways;

      l1d_clock_gate u_gate (
        .clk         (clk),
        .enable      (hit0 | hit1 | hit2 | hit_set),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        row <= (row | fresh) & ~clear;
      end

      assign rows[WAYS*s +: WAYS] = row;
    end
  endgenerate

endmodule
