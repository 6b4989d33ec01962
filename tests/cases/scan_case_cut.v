// scan_case with chain 1 cut: the SI of t2_reg is tied low
module scan_case_block (clk, d, scan_en, scan_in, scan_out);
  input clk;
  input d;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q0, q1, q2, b0;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_R b (.A(q0), .Y(b0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(b0), .QN(q1));
  SDFHx2_ASAP7_75t_SL f2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  assign scan_out[0] = q2;
endmodule

module scan_case (clk, apb_clk, rst_n, scan_en, test_mode, scan_in, scan_out, valid);
  input clk;
  input apb_clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  output valid;
  wire [0:0] block_out;
  wire t0, g1, c1, t1, i1, t2, a0, a1;
  scan_case_block u_block (.clk(clk), .d(t1), .scan_en(scan_en), .scan_in(scan_in[0]), .scan_out(block_out));
  SDFHx1_ASAP7_75t_R t0_reg (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(block_out[0]), .QN(t0));
  assign scan_out[0] = t0;
  assign valid = t0;
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(test_mode), .GCLK(g1));
  BUFx4_ASAP7_75t_R clock_buffer (.A(g1), .Y(c1));
  SDFHx1_ASAP7_75t_R t1_reg (.CLK(c1), .D(t2), .SE(scan_en), .SI(scan_in[1]), .QN(t1));
  INVx1_ASAP7_75t_R inverter (.A(t1), .Y(i1));
  SDFHx1_ASAP7_75t_R t2_reg (.CLK(c1), .D(t1), .SE(scan_en), .SI(1'b0), .QN(t2));
  BUFx2_ASAP7_75t_R out_buffer (.A(t2), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_R a0_reg (.CLK(apb_clk), .D(a1), .SE(scan_en), .SI(scan_in[2]), .QN(a0));
  SDFHx1_ASAP7_75t_R a1_reg (.CLK(apb_clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
  assign scan_out[2] = a1;
endmodule
