// Check bits of the (72,64) Hsiao code for one doubleword.
module l1d_secded_enc (
  input  wire [63:0] data,
  output wire [7:0]  check
);

  // Data bits 0 to 55 take the 56 weight-3 columns in ascending order and bits 56 to 63 the
  // cyclic weight-5 columns 8'h1F rotated left by 0 to 7, so every row holds 26 data bits.
  localparam [63:0] ROW0 = 64'hF104225844B12CB7;
  localparam [63:0] ROW1 = 64'hE30844A88952555B;
  localparam [63:0] ROW2 = 64'hC710893112649A6D;
  localparam [63:0] ROW3 = 64'h8F2111C22388E38E;
  localparam [63:0] ROW4 = 64'h1F421E043C0F03F0;
  localparam [63:0] ROW5 = 64'h3E83E007C00FFC00;
  localparam [63:0] ROW6 = 64'h7CFC0007FFF00000;
  localparam [63:0] ROW7 = 64'hF8FFFFF800000000;

  assign check[0] = ^(data & ROW0);
  assign check[1] = ^(data & ROW1);
  assign check[2] = ^(data & ROW2);
  assign check[3] = ^(data & ROW3);
  assign check[4] = ^(data & ROW4);
  assign check[5] = ^(data & ROW5);
  assign check[6] = ^(data & ROW6);
  assign check[7] = ^(data & ROW7);

endmodule
