module l1d_part (clk, rst_n, scan_en, scan_mode, scan_in, scan_out, count_in, count_enable, count_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input scan_in;
  output scan_out;
  input count_in;
  input count_enable;
  output count_out;

  wire scan_enable, count_scan_enable, rst_q_n, count_q_n;

  BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(scan_enable));
  SDFHx1_ASAP7_75t_R \rst_q$_DFF_P_ (.D(rst_n), .SE(scan_enable), .SI(scan_in), .CLK(clk), .QN(rst_q_n));

  AND2x2_ASAP7_75t_R count_scan_gate (.A(scan_enable), .B(count_enable), .Y(count_scan_enable));
  SDFHx1_ASAP7_75t_R \count_q$_DFF_P_ (.D(count_in), .SE(count_scan_enable), .SI(rst_q_n), .CLK(clk), .QN(count_q_n));
  INVx1_ASAP7_75t_R count_out_inverter (.A(count_q_n), .Y(count_out));
  BUFx2_ASAP7_75t_R scan_out_buffer (.A(count_q_n), .Y(scan_out));
endmodule
