module l1d_part (clk, rst_n, scan_en, scan_mode, scan_in, scan_out, valid_in, hold_in, valid_out, hold_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input scan_in;
  output scan_out;
  input valid_in;
  input hold_in;
  output valid_out;
  output hold_out;

  wire reset_in, rst_q_n, rst_q, valid_keep, valid_mode, valid_next, valid_q_n;
  wire hold_keep, hold_next, hold_q_n;

  BUFx2_ASAP7_75t_R reset_buffer (.A(rst_n), .Y(reset_in));
  SDFHx1_ASAP7_75t_R \rst_q$_DFF_P_ (.D(reset_in), .SE(scan_en), .SI(scan_in), .CLK(clk), .QN(rst_q_n));
  INVx1_ASAP7_75t_R rst_q_inverter (.A(rst_q_n), .Y(rst_q));

  AND2x2_ASAP7_75t_R valid_keep_gate (.A(rst_q), .B(valid_in), .Y(valid_keep));
  OA21x2_ASAP7_75t_R valid_mode_gate (.A1(rst_q), .A2(scan_mode), .B(valid_in), .Y(valid_mode));
  AO21x1_ASAP7_75t_R valid_next_gate (.A1(reset_in), .A2(valid_mode), .B(valid_keep), .Y(valid_next));
  SDFHx1_ASAP7_75t_R \valid_q$_DFF_P_ (.D(valid_next), .SE(scan_en), .SI(rst_q_n), .CLK(clk), .QN(valid_q_n));
  INVx1_ASAP7_75t_R valid_out_inverter (.A(valid_q_n), .Y(valid_out));

  AND2x2_ASAP7_75t_R hold_keep_gate (.A(rst_q), .B(hold_in), .Y(hold_keep));
  AO21x1_ASAP7_75t_R hold_next_gate (.A1(reset_in), .A2(hold_in), .B(hold_keep), .Y(hold_next));
  SDFHx1_ASAP7_75t_R \hold_q$_DFF_P_ (.D(hold_next), .SE(scan_en), .SI(valid_q_n), .CLK(clk), .QN(hold_q_n));
  INVx1_ASAP7_75t_R hold_out_inverter (.A(hold_q_n), .Y(hold_out));
  BUFx2_ASAP7_75t_R scan_out_buffer (.A(hold_q_n), .Y(scan_out));
endmodule
