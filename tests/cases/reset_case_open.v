// reset_case with valid_reg toggling on its own QN, out of reach of the reset
module reset_case (clk, rst_n, start, valid, ready);
  input clk;
  input rst_n;
  input start;
  output valid;
  output ready;
  wire valid_d, valid_n, ready_n;
  INVx1_ASAP7_75t_R valid_toggle (.A(valid_n), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_d), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_n), .Y(valid));
  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(rst_n), .QN(ready_n));
  INVx1_ASAP7_75t_SL ready_inverter (.A(ready_n), .Y(ready));
endmodule
