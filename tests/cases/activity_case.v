module activity_case_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire n1;
  wire qn;

  INVx1_ASAP7_75t_R _1_ (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \u_hold.q$_DFF_P_  (.CLK(clk), .D(n1), .QN(qn));
  INVx2_ASAP7_75t_L _2_ (.A(qn), .Y(q));
endmodule

module activity_case (clk, in_a, in_b, out_y, out_q);
  input clk;
  input in_a;
  input in_b;
  output out_y;
  output out_q;

  wire \u_ctrl.sum ;
  wire [1:0] \u_ctrl.state ;
  wire n5;

  NAND2xp5_ASAP7_75t_R _10_ (.A(in_a), .B(in_b), .Y(\u_ctrl.sum ));
  DFFHQNx1_ASAP7_75t_R \u_ctrl.state_reg[0]  (.CLK(clk), .D(\u_ctrl.sum ), .QN(\u_ctrl.state [0]));
  INVx1_ASAP7_75t_R \u_ctrl.inv_0  (.A(\u_ctrl.state [0]), .Y(n5));
  BUFx2_ASAP7_75t_R _11_ (.A(n5), .Y(out_y));
  activity_case_block u_block (.clk(clk), .d(n5), .q(out_q));
endmodule
