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

  // LOOKUP CLEARS
  input  wire            clear0_valid,
  input  wire [7:0]      clear0_set,
  input  wire [WAYS-1:0] clear0_ways,
  input  wire            clear1_valid,
  input  wire [7:0]      clear1_set,
  input  wire [WAYS-1:0] clear1_ways,

  // VICTIM CLEAR AND INITIALIZATION
  input  wire            victim_valid,
  input  wire [7:0]      victim_set,
  input  wire [WAYS-1:0] victim_ways,
  input  wire            init_active,
  input  wire [7:0]      init_set,

  // SET PORT
  input  wire            set_valid,
  input  wire [7:0]      set_set,
  input  wire [WAYS-1:0] set_ways
);

  wire [256*WAYS-1:0] rows;
  reg                 held_valid;
  reg  [7:0]          held_set;
  reg  [WAYS-1:0]     held_ways;
  wire                clear2_valid;
  wire [7:0]          clear2_set;
  wire [WAYS-1:0]     clear2_ways;

  // VICTIM CLEAR
  // A victim's clear is registered and lands a cycle later, so its choice does not fan out to every row.
  // Reads in that cycle already see the way cleared.
  always @(posedge clk) begin
    held_valid <= victim_valid;
    held_set <= victim_set;
    held_ways <= victim_ways;
  end

  assign clear2_valid = held_valid | init_active;
  assign clear2_set = init_active ? init_set : held_set;
  assign clear2_ways = init_active ? {WAYS{1'b1}} : held_ways;

  // READ
  assign read0_row = rows[WAYS*read0_set +: WAYS] & ~({WAYS{held_valid & (held_set == read0_set)}} & held_ways);
  assign read1_row = rows[WAYS*read1_set +: WAYS] & ~({WAYS{held_valid & (held_set == read1_set)}} & held_ways);
  assign read2_row = rows[WAYS*read2_set +: WAYS] & ~({WAYS{held_valid & (held_set == read2_set)}} & held_ways);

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
