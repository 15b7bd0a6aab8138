// Syndrome of one stored 72-bit codeword.
module l1d_secded_syndrome (
  input  wire [63:0] data,
  input  wire [7:0]  check,
  output wire [7:0]  syndrome
);

  wire [7:0] expected;

  l1d_secded_enc u_enc (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

endmodule
