// Stand-in top whose load port ready comes from a register that no reset clears.
module l1d_top (
  input wire clk,
  input wire rst_n,
  input wire ld0_req_valid,
  output wire ld0_req_ready,
  input wire [45:0] ld0_req_addr,
  output wire ld0_rsp_valid,
  output wire [63:0] ld0_rsp_data,
  output wire ld0_rsp_hit,
  output wire [2:0] ld0_rsp_way,
  output wire ld0_rsp_corrected,
  output wire ld0_rsp_uncorrectable,
  input wire ld1_req_valid,
  output wire ld1_req_ready,
  input wire [45:0] ld1_req_addr,
  output wire ld1_rsp_valid,
  output wire [63:0] ld1_rsp_data,
  output wire ld1_rsp_hit,
  output wire [2:0] ld1_rsp_way,
  output wire ld1_rsp_corrected,
  output wire ld1_rsp_uncorrectable,
  input wire st_req_valid,
  output wire st_req_ready,
  input wire [45:0] st_req_addr,
  input wire [2:0] st_req_way,
  input wire [7:0] st_req_be,
  input wire [63:0] st_req_data,
  output wire st_kill_valid,
  output wire [7:0] st_kill_set,
  output wire [2:0] st_kill_way,
  input wire fill_valid,
  output wire fill_ready,
  input wire [39:0] fill_line,
  input wire fill_beat,
  input wire [255:0] fill_data,
  output wire fill_done_valid,
  output wire fill_done_cancelled,
  input wire inv_valid,
  output wire inv_ready,
  input wire [39:0] inv_line,
  input wire hclk,
  input wire hresetn,
  input wire ahb_hsel,
  input wire [7:0] ahb_haddr,
  input wire [1:0] ahb_htrans,
  input wire ahb_hwrite,
  input wire [2:0] ahb_hsize,
  input wire [31:0] ahb_hwdata,
  input wire ahb_hready,
  output wire ahb_hreadyout,
  output wire [31:0] ahb_hrdata,
  output wire ahb_hresp,
  input wire scan_en,
  input wire scan_mode,
  input wire [39:0] scan_in,
  output wire [39:0] scan_out,
  input wire tck,
  input wire trst_n,
  input wire tap_tms,
  input wire tap_tdi,
  output wire tap_tdo
);

  reg ready;

  always @(posedge clk) begin
    ready <= ready | ld0_req_valid;
  end

  assign ld0_req_ready = ready;
  assign ld0_rsp_valid = '0;
  assign ld0_rsp_data = '0;
  assign ld0_rsp_hit = '0;
  assign ld0_rsp_way = '0;
  assign ld0_rsp_corrected = '0;
  assign ld0_rsp_uncorrectable = '0;
  assign ld1_req_ready = '0;
  assign ld1_rsp_valid = '0;
  assign ld1_rsp_data = '0;
  assign ld1_rsp_hit = '0;
  assign ld1_rsp_way = '0;
  assign ld1_rsp_corrected = '0;
  assign ld1_rsp_uncorrectable = '0;
  assign st_req_ready = '0;
  assign st_kill_valid = '0;
  assign st_kill_set = '0;
  assign st_kill_way = '0;
  assign fill_ready = '0;
  assign fill_done_valid = '0;
  assign fill_done_cancelled = '0;
  assign inv_ready = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = '0;
  assign ahb_hresp = '0;
  assign scan_out = '0;
  assign tap_tdo = '0;

endmodule
