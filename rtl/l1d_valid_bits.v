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
  reg                 held0_valid;
  reg  [7:0]          held0_set;
  reg  [WAYS-1:0]     held0_ways;
  reg                 held1_valid;
  reg  [7:0]          held1_set;
  reg  [WAYS-1:0]     held1_ways;
  reg                 held2_valid;
  reg  [7:0]          held2_set;
  reg  [WAYS-1:0]     held2_ways;
  wire                clear2_valid;
  wire [7:0]          clear2_set;
  wire [WAYS-1:0]     clear2_ways;
  wire [23:0]         read_sets;
  wire [3*WAYS-1:0]   read_rows;

  // CLEARS LAND A CYCLE LATER
  // Every clear is registered and written in the next cycle, so the late compare result and the victim
  // choice reach only these registers. Reads in that cycle already see the ways cleared.
  always @(posedge clk) begin
    held0_valid <= clear0_valid & (|clear0_ways);
    held0_set <= clear0_set;
    held0_ways <= clear0_ways;
    held1_valid <= clear1_valid & (|clear1_ways);
    held1_set <= clear1_set;
    held1_ways <= clear1_ways;
    held2_valid <= victim_valid;
    held2_set <= victim_set;
    held2_ways <= victim_ways;
  end

  assign clear2_valid = held2_valid | init_active;
  assign clear2_set = init_active ? init_set : held2_set;
  assign clear2_ways = init_active ? {WAYS{1'b1}} : held2_ways;

  // READ
  // A read also sees the ways whose clear is being written in this cycle.
  genvar r;
  generate
    for (r = 0; r < 3; r = r + 1) begin : g_read
      wire [7:0]      set;
      wire [WAYS-1:0] landing;

      assign set = read_sets[8*r +: 8];
      assign landing = ({WAYS{held0_valid & (held0_set == set)}} & held0_ways)
                     | ({WAYS{held1_valid & (held1_set == set)}} & held1_ways)
                     | ({WAYS{held2_valid & (held2_set == set)}} & held2_ways);
      assign read_rows[WAYS*r +: WAYS] = rows[WAYS*set +: WAYS] & ~landing;
    end
  endgenerate

  assign read_sets = {read2_set, read1_set, read0_set};
  assign read0_row = read_rows[WAYS-1:0];
  assign read1_row = read_rows[2*WAYS-1:WAYS];
  assign read2_row = read_rows[3*WAYS-1:2*WAYS];

  // ROWS
  // Each row has its own clock gate, opened only by a clear, a fill or initialization of its set.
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

      assign hit0 = held0_valid & (held0_set == s);
      assign hit1 = held1_valid & (held1_set == s);
      assign hit2 = clear2_valid & (clear2_set == s);
      assign hit_set = set_valid & (set_set == s);
      assign clear = ({WAYS{hit0}} & held0_ways) | ({WAYS{hit1}} & held1_ways) | ({WAYS{hit2}} & clear2_ways);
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
