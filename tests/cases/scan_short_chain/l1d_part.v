module l1d_part (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [9:0] scan_in;
  output [9:0] scan_out;

  wire in_0, link_0, q_0_0, q_0_1;
  wire in_1, link_1, q_1_0, q_1_1;
  wire in_2, link_2, q_2_0, q_2_1;
  wire in_3, link_3, q_3_0, q_3_1;
  wire in_4, link_4, q_4_0, q_4_1;
  wire in_5, link_5, q_5_0, q_5_1;
  wire in_6, link_6, q_6_0, q_6_1;
  wire in_7, link_7, q_7_0, q_7_1;
  wire in_8, link_8, q_8_0, q_8_1;
  wire in_9, link_9, q_9_0;

  BUFx4_ASAP7_75t_R in_buffer_0 (.A(scan_in[0]), .Y(in_0));
  DLLx1_ASAP7_75t_R lockup_0 (.D(in_0), .CLK(clk), .Q(link_0));
  SDFHx1_ASAP7_75t_R flop_0_0 (.D(rst_n), .SE(scan_en), .SI(link_0), .CLK(clk), .QN(q_0_0));
  SDFHx1_ASAP7_75t_R flop_0_1 (.D(rst_n), .SE(scan_en), .SI(q_0_0), .CLK(clk), .QN(q_0_1));
  BUFx4_ASAP7_75t_R out_buffer_0 (.A(q_0_1), .Y(scan_out[0]));

  BUFx4_ASAP7_75t_R in_buffer_1 (.A(scan_in[1]), .Y(in_1));
  DLLx1_ASAP7_75t_R lockup_1 (.D(in_1), .CLK(clk), .Q(link_1));
  SDFHx1_ASAP7_75t_R flop_1_0 (.D(rst_n), .SE(scan_en), .SI(link_1), .CLK(clk), .QN(q_1_0));
  SDFHx1_ASAP7_75t_R flop_1_1 (.D(rst_n), .SE(scan_en), .SI(q_1_0), .CLK(clk), .QN(q_1_1));
  BUFx4_ASAP7_75t_R out_buffer_1 (.A(q_1_1), .Y(scan_out[1]));

  BUFx4_ASAP7_75t_R in_buffer_2 (.A(scan_in[2]), .Y(in_2));
  DLLx1_ASAP7_75t_R lockup_2 (.D(in_2), .CLK(clk), .Q(link_2));
  SDFHx1_ASAP7_75t_R flop_2_0 (.D(rst_n), .SE(scan_en), .SI(link_2), .CLK(clk), .QN(q_2_0));
  SDFHx1_ASAP7_75t_R flop_2_1 (.D(rst_n), .SE(scan_en), .SI(q_2_0), .CLK(clk), .QN(q_2_1));
  BUFx4_ASAP7_75t_R out_buffer_2 (.A(q_2_1), .Y(scan_out[2]));

  BUFx4_ASAP7_75t_R in_buffer_3 (.A(scan_in[3]), .Y(in_3));
  DLLx1_ASAP7_75t_R lockup_3 (.D(in_3), .CLK(clk), .Q(link_3));
  SDFHx1_ASAP7_75t_R flop_3_0 (.D(rst_n), .SE(scan_en), .SI(link_3), .CLK(clk), .QN(q_3_0));
  SDFHx1_ASAP7_75t_R flop_3_1 (.D(rst_n), .SE(scan_en), .SI(q_3_0), .CLK(clk), .QN(q_3_1));
  BUFx4_ASAP7_75t_R out_buffer_3 (.A(q_3_1), .Y(scan_out[3]));

  BUFx4_ASAP7_75t_R in_buffer_4 (.A(scan_in[4]), .Y(in_4));
  DLLx1_ASAP7_75t_R lockup_4 (.D(in_4), .CLK(clk), .Q(link_4));
  SDFHx1_ASAP7_75t_R flop_4_0 (.D(rst_n), .SE(scan_en), .SI(link_4), .CLK(clk), .QN(q_4_0));
  SDFHx1_ASAP7_75t_R flop_4_1 (.D(rst_n), .SE(scan_en), .SI(q_4_0), .CLK(clk), .QN(q_4_1));
  BUFx4_ASAP7_75t_R out_buffer_4 (.A(q_4_1), .Y(scan_out[4]));

  BUFx4_ASAP7_75t_R in_buffer_5 (.A(scan_in[5]), .Y(in_5));
  DLLx1_ASAP7_75t_R lockup_5 (.D(in_5), .CLK(clk), .Q(link_5));
  SDFHx1_ASAP7_75t_R flop_5_0 (.D(rst_n), .SE(scan_en), .SI(link_5), .CLK(clk), .QN(q_5_0));
  SDFHx1_ASAP7_75t_R flop_5_1 (.D(rst_n), .SE(scan_en), .SI(q_5_0), .CLK(clk), .QN(q_5_1));
  BUFx4_ASAP7_75t_R out_buffer_5 (.A(q_5_1), .Y(scan_out[5]));

  BUFx4_ASAP7_75t_R in_buffer_6 (.A(scan_in[6]), .Y(in_6));
  DLLx1_ASAP7_75t_R lockup_6 (.D(in_6), .CLK(clk), .Q(link_6));
  SDFHx1_ASAP7_75t_R flop_6_0 (.D(rst_n), .SE(scan_en), .SI(link_6), .CLK(clk), .QN(q_6_0));
  SDFHx1_ASAP7_75t_R flop_6_1 (.D(rst_n), .SE(scan_en), .SI(q_6_0), .CLK(clk), .QN(q_6_1));
  BUFx4_ASAP7_75t_R out_buffer_6 (.A(q_6_1), .Y(scan_out[6]));

  BUFx4_ASAP7_75t_R in_buffer_7 (.A(scan_in[7]), .Y(in_7));
  DLLx1_ASAP7_75t_R lockup_7 (.D(in_7), .CLK(clk), .Q(link_7));
  SDFHx1_ASAP7_75t_R flop_7_0 (.D(rst_n), .SE(scan_en), .SI(link_7), .CLK(clk), .QN(q_7_0));
  SDFHx1_ASAP7_75t_R flop_7_1 (.D(rst_n), .SE(scan_en), .SI(q_7_0), .CLK(clk), .QN(q_7_1));
  BUFx4_ASAP7_75t_R out_buffer_7 (.A(q_7_1), .Y(scan_out[7]));

  BUFx4_ASAP7_75t_R in_buffer_8 (.A(scan_in[8]), .Y(in_8));
  DLLx1_ASAP7_75t_R lockup_8 (.D(in_8), .CLK(clk), .Q(link_8));
  SDFHx1_ASAP7_75t_R flop_8_0 (.D(rst_n), .SE(scan_en), .SI(link_8), .CLK(clk), .QN(q_8_0));
  SDFHx1_ASAP7_75t_R flop_8_1 (.D(rst_n), .SE(scan_en), .SI(q_8_0), .CLK(clk), .QN(q_8_1));
  BUFx4_ASAP7_75t_R out_buffer_8 (.A(q_8_1), .Y(scan_out[8]));

  BUFx4_ASAP7_75t_R in_buffer_9 (.A(scan_in[9]), .Y(in_9));
  DLLx1_ASAP7_75t_R lockup_9 (.D(in_9), .CLK(clk), .Q(link_9));
  SDFHx1_ASAP7_75t_R flop_9_0 (.D(rst_n), .SE(1'b0), .SI(link_9), .CLK(clk), .QN(q_9_0));
  BUFx4_ASAP7_75t_R out_buffer_9 (.A(q_9_0), .Y(scan_out[9]));

endmodule
