// Check-bit macro with its memory BIST multiplexer and compare.
module l1d_sram_check (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [31:0] wdata,
  output wire [31:0] rdata,
  input  wire        bist_sel,
  input  wire        bist_ce,
  input  wire        bist_we,
  input  wire [7:0]  bist_addr,
  input  wire        bist_wvalue,
  input  wire        bist_check,
  input  wire        bist_expect,
  output reg         bist_mismatch
);

  wire        macro_ce;
  wire        macro_we;
  wire [7:0]  macro_addr;
  wire [31:0] macro_wdata;

  // PIN SELECT
  assign macro_ce = bist_sel ? bist_ce : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {32{bist_wvalue}} : wdata;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // BIST COMPARE
  always @(posedge clk) begin
    bist_mismatch <= bist_check & (rdata != {32{bist_expect}});
  end

endmodule
