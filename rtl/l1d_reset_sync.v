// Reset synchronizer with a port bypass for scan.
module l1d_reset_sync (
  input  wire clk,
  input  wire async_rst_n,
  input  wire scan_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  // Only the first stage samples the port. Clearing the second stage from the
  // port as well would give it an asynchronous data input and a second chance
  // to go metastable, so assertion takes two edges like release.
  always @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign rst_n_out = scan_mode ? async_rst_n : stage2;

endmodule
